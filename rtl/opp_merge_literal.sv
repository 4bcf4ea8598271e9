// ==========================================================================
// opp_merge_literal.sv
// Literal step merged into the window list
// ==========================================================================

module opp_merge_literal
  import opp_pkg::*;
(
  input  list_t        stored,
  input  list_t        source,
  input  logic [15:0]  price,
  output list_t        merged,
  output code_list_t   codes,
  output logic [127:0] trace
);

  // ------------------------------------------------------------------------
  // Literal steps
  // ------------------------------------------------------------------------
  list_t fresh;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      fresh[j]        = source[j];
      fresh[j].cost   = source[j].cost + {8'd0, price};
      fresh[j].litrun = (source[j].litrun == '1) ? source[j].litrun : source[j].litrun + 18'd1;
      fresh[j].mlen   = '0;
      fresh[j].link   = (source[j].mlen != '0) ? 2'(j) : source[j].link;
    end
  end

  // ------------------------------------------------------------------------
  // Carry-save compare
  // ------------------------------------------------------------------------
  // first[i][j] is set when stored record i ranks before literal step j,
  // that is stored cost <= source cost + price, found as the carry out of
  // source + price + ~stored + 1 without forming the sum first.
  logic [3:0] first [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [24:0] sum;
        logic [24:0] carry;
        logic [24:0] a;
        logic [24:0] b;
        logic [24:0] c;
        logic        not_above;

        a         = {1'b0, source[j].cost};
        b         = {9'd0, price};
        c         = ~{1'b0, stored[i].cost};
        sum       = a ^ b ^ c;
        carry     = (a & b) | (a & c) | (b & c);
        not_above = 1'(({1'b0, sum} + {carry, 1'b0} + 26'd1) >> 25);
        first[i][j] = !source[j].valid | (stored[i].valid & not_above);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Rank decode
  // ------------------------------------------------------------------------
  // Both inputs are in rank order, so the literal steps ahead of a stored
  // record, and the stored records ahead of a literal step, are prefixes.
  // Each rank is read from the edge of one row or column of first.
  logic [3:0] stored_place [4];
  logic [3:0] fresh_place  [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        logic before_edge;
        logic after_edge;
        if (k < i) begin
          stored_place[i][k] = 1'b0;
        end else begin
          before_edge = (k == i) ? 1'b1 : !first[i][(k == i) ? 0 : k - i - 1];
          after_edge  = !first[i][k - i];
          stored_place[i][k] = before_edge & !after_edge;
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        logic before_edge;
        logic after_edge;
        if (k < j) begin
          fresh_place[j][k] = 1'b0;
        end else begin
          before_edge = (k == j) ? 1'b1 : first[(k == j) ? 0 : k - j - 1][j];
          after_edge  = (k - j == 4) ? 1'b0 : first[k - j][j];
          fresh_place[j][k] = before_edge & !after_edge;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Trace entries and literal length codes of all eight records
  // ------------------------------------------------------------------------
  // The codes travel with the records into the source list, so pricing in
  // S0 starts from a registered code.
  logic [31:0] stored_entry [4];
  logic [31:0] fresh_entry  [4];
  logic [5:0]  stored_code  [4];
  logic [5:0]  fresh_code   [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      stored_code[x]  = ll_code(stored[x].litrun);
      fresh_code[x]   = ll_code(fresh[x].litrun);
      stored_entry[x] = trace_entry(stored[x].valid, stored[x].mlen, stored[x].link,
                                    stored[x].rep0, stored[x].litrun);
      fresh_entry[x]  = {1'b0, 11'd0, fresh[x].link, fresh[x].litrun} & {32{fresh[x].valid}};
    end
  end

  // ------------------------------------------------------------------------
  // One-hot select of records and trace entries
  // ------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[k]            = '0;
      codes[k]             = '0;
      trace[32 * k +: 32]  = '0;
      for (int x = 0; x < 4; x++) begin
        merged[k]           = merged[k] | (stored[x] & {RECORD_BITS{stored_place[x][k]}});
        merged[k]           = merged[k] | (fresh[x] & {RECORD_BITS{fresh_place[x][k]}});
        codes[k]            = codes[k] | (stored_code[x] & {6{stored_place[x][k]}});
        codes[k]            = codes[k] | (fresh_code[x] & {6{fresh_place[x][k]}});
        trace[32 * k +: 32] = trace[32 * k +: 32] | (stored_entry[x] & {32{stored_place[x][k]}});
        trace[32 * k +: 32] = trace[32 * k +: 32] | (fresh_entry[x] & {32{fresh_place[x][k]}});
      end
    end
  end

endmodule
