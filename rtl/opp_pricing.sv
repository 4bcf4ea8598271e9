// ==========================================================================
// opp_pricing.sv
// Price tables and the new arrivals of a lane
// ==========================================================================

module opp_pricing
  import opp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // price writes, never to the active buffer
  input  logic        lit_we,
  input  logic        lit_buffer,
  input  logic [7:0]  lit_index,
  input  logic [15:0] lit_data,
  input  logic        code_we,
  input  logic        code_buffer,
  input  logic [6:0]  code_index,
  input  logic [11:0] code_data,
  input  logic        active,

  // stage I
  input  logic        i_valid,
  input  logic        i_advance,
  input  logic        i_final,
  input  logic [7:0]  i_byte,
  input  logic [5:0]  i_ml_code,
  input  logic        i_clamp,
  input  logic [5:0]  i_room_code,
  input  logic [4:0]  i_offset_code,

  // stage S0
  input  list_t       source,
  input  code_list_t  source_codes,
  input  logic        s0_lane,
  input  logic [20:0] s0_offset,
  input  logic [7:0]  s0_length,
  output logic [2:0][15:0] lit_choice,
  output logic [2:0]  lit_pick,

  // stage S1
  output list_t       s1_fresh,
  output logic [K-1:0][24:0] s1_fresh_key
);

  // ------------------------------------------------------------------------
  // Literal price memories
  // ------------------------------------------------------------------------
  logic        lit_read;
  logic [1:0]  lit_write;
  logic [1:0]  lit_select;
  logic [7:0]  lit_addr  [2];
  logic [31:0] lit_rdata [2];

  // The byte of a final slot is read in every cycle it waits in stage I, so
  // the enable does not hang on the stall logic. The price is kept in
  // lit_held for a final slot that waits in S0 after its first cycle.
  assign lit_read = i_valid & i_final;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lit_write[b]  = lit_we & (lit_buffer == 1'(b));
      lit_select[b] = lit_write[b] | (lit_read & (active == 1'(b)));
      lit_addr[b]   = lit_write[b] ? lit_index : i_byte;
    end
  end

  opp_sram_256x32 u_litp0 (
    .clk   (clk),
    .ce    (lit_select[0]),
    .we    (lit_write[0]),
    .addr  (lit_addr[0]),
    .wdata ({16'd0, lit_data}),
    .rdata (lit_rdata[0])
  );

  opp_sram_256x32 u_litp1 (
    .clk   (clk),
    .ce    (lit_select[1]),
    .we    (lit_write[1]),
    .addr  (lit_addr[1]),
    .wdata ({16'd0, lit_data}),
    .rdata (lit_rdata[1])
  );

  // ------------------------------------------------------------------------
  // Code price tables, two buffers
  // ------------------------------------------------------------------------
  // Each table holds the whole price of a code, its table entry plus 256
  // for each extra bit, added as the entry is written. A write is applied a
  // cycle after the command, from registers. It never meets a read, since
  // writes go to the inactive buffer only.
  logic [12:0] llp [2][LL_CODES];
  logic [12:0] mlp [2][ML_CODES];
  logic [13:0] ofp [2][OF_CODES];
  logic        write_go;
  logic        write_buffer;
  logic [6:0]  write_index;
  logic [11:0] write_data;
  logic [5:0]  write_ml_code;
  logic [4:0]  write_of_code;
  logic [12:0] llp_data;
  logic [12:0] mlp_data;
  logic [13:0] ofp_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_go <= 1'b0;
    else
      write_go <= code_we;
    write_buffer <= code_buffer;
    write_index  <= code_index;
    write_data   <= code_data;
  end

  assign write_ml_code = 6'(write_index - 7'(LL_CODES));
  assign write_of_code = 5'(write_index - 7'(LL_CODES + ML_CODES));
  assign llp_data      = {1'b0, write_data} + {ll_bits(write_index[5:0]), 8'd0};
  assign mlp_data      = {1'b0, write_data} + {2'd0, ml_bits(write_ml_code), 8'd0};
  assign ofp_data      = {2'd0, write_data} + {1'b0, write_of_code, 8'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < LL_CODES; c++)
          llp[b][c] <= {ll_bits(6'(c)), 8'd0};
        for (int c = 0; c < ML_CODES; c++)
          mlp[b][c] <= {2'd0, ml_bits(6'(c)), 8'd0};
        for (int c = 0; c < OF_CODES; c++)
          ofp[b][c] <= {1'b0, 5'(c), 8'd0};
      end
    end else if (write_go) begin
      for (int c = 0; c < LL_CODES; c++) begin
        if (write_index == 7'(c))
          llp[write_buffer][c] <= llp_data;
      end
      for (int c = 0; c < ML_CODES; c++) begin
        if (write_index == 7'(c + LL_CODES))
          mlp[write_buffer][c] <= mlp_data;
      end
      for (int c = 0; c < OF_CODES; c++) begin
        if (write_index == 7'(c + LL_CODES + ML_CODES))
          ofp[write_buffer][c] <= ofp_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage I: match length and offset prices
  // ------------------------------------------------------------------------
  // The codes come from the intake, worked out before the lane is chosen.
  // The tables are read through one-hot selects, and the price of a lane
  // clamped to the segment end is looked up beside that of the lane, so
  // neither the wide select nor the clamp waits for the other. Both buffers
  // are read, and active picks between the two entries last, so it drives
  // a few selects instead of every table bit.
  logic [ML_CODES-1:0] lane_hot;
  logic [ML_CODES-1:0] room_hot;
  logic [OF_CODES-1:0] offset_hot;
  logic [12:0]         lane_side   [2];
  logic [12:0]         room_side   [2];
  logic [13:0]         offset_side [2];
  logic [12:0]         lane_price;
  logic [12:0]         room_price;
  logic [12:0]         match_price;
  logic [13:0]         offset_price;
  logic [13:0]         rep1_price;
  logic [13:0]         rep23_price;
  logic [13:0]         mo_new;
  logic [13:0]         mo_rep1;
  logic [13:0]         mo_rep23;

  always_comb begin
    for (int c = 0; c < ML_CODES; c++) begin
      lane_hot[c] = (i_ml_code == 6'(c));
      room_hot[c] = (i_room_code == 6'(c));
    end
    for (int c = 0; c < OF_CODES; c++)
      offset_hot[c] = (i_offset_code == 5'(c));

    for (int b = 0; b < 2; b++) begin
      lane_side[b]   = '0;
      room_side[b]   = '0;
      offset_side[b] = '0;
      for (int c = 0; c < ML_CODES; c++) begin
        lane_side[b] = lane_side[b] | (mlp[b][c] & {13{lane_hot[c]}});
        room_side[b] = room_side[b] | (mlp[b][c] & {13{room_hot[c]}});
      end
      for (int c = 0; c < OF_CODES; c++)
        offset_side[b] = offset_side[b] | (ofp[b][c] & {14{offset_hot[c]}});
    end

    lane_price   = active ? lane_side[1] : lane_side[0];
    room_price   = active ? room_side[1] : room_side[0];
    offset_price = active ? offset_side[1] : offset_side[0];
    rep1_price   = ofp[active][0];
    rep23_price  = ofp[active][1];
  end

  // Offset values 1 to 3 are the repeat codes, priced by the entries of
  // offset codes 0 and 1.
  assign match_price = i_clamp ? room_price : lane_price;
  assign mo_new      = {1'b0, match_price} + offset_price;
  assign mo_rep1     = {1'b0, match_price} + rep1_price;
  assign mo_rep23    = {1'b0, match_price} + rep23_price;

  // ------------------------------------------------------------------------
  // Stage S0 registers
  // ------------------------------------------------------------------------
  logic [13:0] s0_mo_new;
  logic [13:0] s0_mo_rep1;
  logic [13:0] s0_mo_rep23;
  logic        s0_buffer;
  logic        s0_first;
  logic [15:0] lit_held;
  logic [15:0] lit_fresh;

  // The price select is registered one-hot, so the memory data passes a
  // single AND-OR level on its way into the literal merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_first <= 1'b0;
      lit_pick <= 3'b100;
    end else begin
      s0_first <= i_advance;
      lit_pick <= {!i_advance, i_advance & active, i_advance & !active};
    end
  end

  always_ff @(posedge clk) begin
    if (s0_first)
      lit_held <= lit_fresh;
  end

  always_ff @(posedge clk) begin
    if (i_advance) begin
      s0_mo_new   <= mo_new;
      s0_mo_rep1  <= mo_rep1;
      s0_mo_rep23 <= mo_rep23;
      s0_buffer   <= active;
    end
  end

  // The literal merge selects the price itself, next to each of its
  // comparators, so the memory data is not first gathered onto one net.
  assign lit_fresh  = (lit_rdata[0][15:0] & {16{lit_pick[0]}}) |
                      (lit_rdata[1][15:0] & {16{lit_pick[1]}});
  assign lit_choice = {lit_held, lit_rdata[1][15:0], lit_rdata[0][15:0]};

  // ------------------------------------------------------------------------
  // Stage S0: new arrivals of the lane
  // ------------------------------------------------------------------------
  // A late 13-bit price is added to an early sum. The high bits are formed
  // beforehand with and without the carry, and the carry picks one.
  function automatic logic [23:0] add_late(input logic [23:0] early,
                                           input logic [12:0] late);
    logic [13:0] low;
    logic [10:0] high;
    logic [10:0] high_carry;
    low        = {1'b0, early[12:0]} + {1'b0, late};
    high       = early[23:13];
    high_carry = early[23:13] + 11'd1;
    return {low[13] ? high_carry : high, low[12:0]};
  endfunction

  list_t       fresh;
  logic [21:0] s0_offset_up;

  assign s0_offset_up = {1'b0, s0_offset} + 22'd1;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      logic [LL_CODES-1:0] code;
      logic [12:0] ll_side [2];
      logic [12:0] ll_price;
      logic [23:0] base_rep1;
      logic [23:0] base_rep23;
      logic [23:0] base_new;
      logic [23:0] cost_rep1;
      logic [23:0] cost_rep23;
      logic [23:0] cost_new;
      logic        rep0_hit;
      logic        rep1_hit;
      logic        rep2_hit;
      logic        below_hit;
      logic        run_empty;
      logic        keep_hit;
      logic        code1_hit;
      logic        code23_hit;

      code = source_codes[j];
      for (int b = 0; b < 2; b++) begin
        ll_side[b] = '0;
        for (int c = 0; c < LL_CODES; c++)
          ll_side[b] = ll_side[b] | (llp[b][c] & {13{code[c]}});
      end
      ll_price = s0_buffer ? ll_side[1] : ll_side[0];
      rep0_hit  = (s0_offset == source[j].rep0);
      rep1_hit  = (s0_offset == source[j].rep1);
      rep2_hit  = (s0_offset == source[j].rep2);
      below_hit = (s0_offset_up == {1'b0, source[j].rep0});

      // After a literal run of 0 the offset values shift by one (RFC 8878,
      // section 3.1.1.5). Value 1 is then rep1, 2 is rep2 and 3 is rep0 - 1,
      // and rep0 is sent as a new offset. LL code 0 is exactly a run of 0,
      // so its one-hot bit serves as the flag.
      run_empty  = code[0];
      keep_hit   = rep0_hit & !run_empty;
      code1_hit  = run_empty ? rep1_hit : rep0_hit;
      code23_hit = run_empty ? (rep2_hit | below_hit) : (rep1_hit | rep2_hit);

      // The cost is summed for each match price and picked by the repeat
      // compare afterwards, so the compare and the adders run side by side.
      // The literal length price comes last, into the low bits only.
      base_rep1  = source[j].cost + {10'd0, s0_mo_rep1};
      base_rep23 = source[j].cost + {10'd0, s0_mo_rep23};
      base_new   = source[j].cost + {10'd0, s0_mo_new};
      cost_rep1  = add_late(base_rep1, ll_price);
      cost_rep23 = add_late(base_rep23, ll_price);
      cost_new   = add_late(base_new, ll_price);

      fresh[j].valid  = source[j].valid & s0_lane;
      if (code1_hit)
        fresh[j].cost = cost_rep1;
      else if (code23_hit)
        fresh[j].cost = cost_rep23;
      else
        fresh[j].cost = cost_new;
      fresh[j].litrun = '0;
      fresh[j].mlen   = s0_length;
      fresh[j].link   = 2'(j);

      if (keep_hit) begin
        fresh[j].rep0 = source[j].rep0;
        fresh[j].rep1 = source[j].rep1;
        fresh[j].rep2 = source[j].rep2;
      end else if (rep1_hit) begin
        fresh[j].rep0 = source[j].rep1;
        fresh[j].rep1 = source[j].rep0;
        fresh[j].rep2 = source[j].rep2;
      end else if (rep2_hit) begin
        fresh[j].rep0 = source[j].rep2;
        fresh[j].rep1 = source[j].rep0;
        fresh[j].rep2 = source[j].rep1;
      end else begin
        fresh[j].rep0 = s0_offset;
        fresh[j].rep1 = source[j].rep0;
        fresh[j].rep2 = source[j].rep1;
      end
    end
  end

  // S1 is empty after a stall in S0, so the new records load every cycle.
  list_t fresh_held;

  always_ff @(posedge clk) begin
    fresh_held <= fresh;
    for (int j = 0; j < K; j++)
      s1_fresh_key[j] <= fresh[j][24:0];
  end

  // The literal run and link of a new record are constants. They are tied
  // here rather than registered, because a register without reset would
  // hold its power-up value while synthesis removes it as constant.
  always_comb begin
    s1_fresh = fresh_held;
    for (int j = 0; j < K; j++) begin
      s1_fresh[j].litrun = '0;
      s1_fresh[j].link   = 2'(j);
    end
  end

endmodule
