// ==========================================================================
// opp_pkg.sv
// Arrival record type and code price functions
// ==========================================================================

package opp_pkg;

  // ------------------------------------------------------------------------
  // Arrival record
  // ------------------------------------------------------------------------
  // Bit layout of the low 116 bits of the 128-bit record, valid at bit 0.
  typedef struct packed {
    logic [1:0]  link;
    logic [7:0]  mlen;
    logic [20:0] rep2;
    logic [20:0] rep1;
    logic [20:0] rep0;
    logic [17:0] litrun;
    logic [23:0] cost;
    logic        valid;
  } arrival_t;

  // arrivals per position
  localparam int K = 3;

  typedef arrival_t [K-1:0] list_t;

  localparam int RECORD_BITS = 116;
  localparam int LIST_BITS   = K * RECORD_BITS;

  // ------------------------------------------------------------------------
  // Near window slot states
  // ------------------------------------------------------------------------
  localparam logic [1:0] SLOT_EMPTY   = 2'd0;
  localparam logic [1:0] SLOT_PENDING = 2'd1;
  localparam logic [1:0] SLOT_FILLING = 2'd2;
  localparam logic [1:0] SLOT_FILLED  = 2'd3;

  // ------------------------------------------------------------------------
  // Code table sizes
  // ------------------------------------------------------------------------
  localparam int LL_CODES = 36;
  localparam int ML_CODES = 44;
  localparam int OF_CODES = 22;

  // literal length codes of the records of a list, one-hot
  typedef logic [K-1:0][LL_CODES-1:0] code_list_t;

  // ------------------------------------------------------------------------
  // Literal length code
  // ------------------------------------------------------------------------
  // One-hot form, formed straight from the run so that no priority chain
  // and decoder follow each other.
  function automatic logic [LL_CODES-1:0] ll_hot(input logic [17:0] n);
    logic [LL_CODES-1:0] hot;
    logic                below;
    below = (n[17:6] == '0);
    for (int c = 0; c < 16; c++)
      hot[c] = below & (n[5:0] == 6'(c));
    hot[16] = below & (n[5:1] == 5'b01000);
    hot[17] = below & (n[5:1] == 5'b01001);
    hot[18] = below & (n[5:1] == 5'b01010);
    hot[19] = below & (n[5:1] == 5'b01011);
    hot[20] = below & (n[5:2] == 4'b0110);
    hot[21] = below & (n[5:2] == 4'b0111);
    hot[22] = below & (n[5:3] == 3'b100);
    hot[23] = below & (n[5:3] == 3'b101);
    hot[24] = below & (n[5:4] == 2'b11);
    for (int b = 6; b < 16; b++)
      hot[b + 19] = n[b] & ((n >> (b + 1)) == '0);
    hot[35] = (n[17:16] != '0);
    return hot;
  endfunction

  function automatic logic [4:0] ll_bits(input logic [5:0] code);
    logic [4:0] bits;
    if (code < 6'd16)
      bits = 5'd0;
    else if (code < 6'd20)
      bits = 5'd1;
    else if (code < 6'd22)
      bits = 5'd2;
    else if (code < 6'd24)
      bits = 5'd3;
    else if (code == 6'd24)
      bits = 5'd4;
    else
      bits = 5'(code - 6'd19);
    return bits;
  endfunction

  // ------------------------------------------------------------------------
  // Match length code, m = length - 3
  // ------------------------------------------------------------------------
  function automatic logic [5:0] ml_code(input logic [7:0] m);
    logic [5:0] code;
    if (m[7])
      code = 6'd43;
    else if (m[6:5] == 2'b11)
      code = 6'd42;
    else if (m[6])
      code = m[4] ? 6'd41 : 6'd40;
    else if (m[5:4] == 2'b11)
      code = m[3] ? 6'd39 : 6'd38;
    else if (m[5:3] == 3'b101)
      code = m[2] ? 6'd37 : 6'd36;
    else if (m[5:3] == 3'b100)
      code = 6'd32 + {4'd0, m[2:1]};
    else
      code = {1'b0, m[4:0]};
    return code;
  endfunction

  function automatic logic [2:0] ml_bits(input logic [5:0] code);
    logic [2:0] bits;
    if (code < 6'd32)
      bits = 3'd0;
    else if (code < 6'd36)
      bits = 3'd1;
    else if (code < 6'd38)
      bits = 3'd2;
    else if (code < 6'd40)
      bits = 3'd3;
    else if (code < 6'd42)
      bits = 3'd4;
    else if (code == 6'd42)
      bits = 3'd5;
    else
      bits = 3'd7;
    return bits;
  endfunction

  // ------------------------------------------------------------------------
  // Offset code of a new offset, hb(offset + 3)
  // ------------------------------------------------------------------------
  function automatic logic [4:0] high_bit(input logic [21:0] value);
    logic [4:0] index;
    index = 5'd0;
    for (int b = 1; b < 22; b++) begin
      if (value[b])
        index = 5'(b);
    end
    return index;
  endfunction

  // ------------------------------------------------------------------------
  // Trace entry of one arrival
  // ------------------------------------------------------------------------
  function automatic logic [31:0] trace_entry(input logic        valid,
                                              input logic [7:0]  mlen,
                                              input logic [1:0]  link,
                                              input logic [20:0] rep0,
                                              input logic [17:0] litrun);
    logic [31:0] entry;
    if (!valid)
      entry = '0;
    else if (mlen != '0)
      entry = {1'b1, mlen, link, rep0};
    else
      entry = {1'b0, 11'd0, link, litrun};
    return entry;
  endfunction

endpackage
