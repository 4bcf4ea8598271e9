// ==========================================================================
// opp_merge_literal.sv
// Literal step merged into the window list
// ==========================================================================

module opp_merge_literal
  import opp_pkg::*;
(
  input  list_t        stored,
  input  list_t        source,
  input  logic [2:0][15:0] price_choice,
  input  logic [2:0]   price_pick,
  output list_t        merged,
  output code_list_t   codes,
  output logic [127:0] trace
);

  // ------------------------------------------------------------------------
  // Literal steps
  // ------------------------------------------------------------------------
  logic [15:0] price;
  list_t       fresh;

  assign price = (price_choice[0] & {16{price_pick[0]}}) |
                 (price_choice[1] & {16{price_pick[1]}}) |
                 (price_choice[2] & {16{price_pick[2]}});

  always_comb begin
    for (int j = 0; j < K; j++) begin
      fresh[j]        = source[j];
      fresh[j].cost   = source[j].cost + {8'd0, price};
      fresh[j].litrun = (source[j].litrun == '1) ? source[j].litrun : source[j].litrun + 18'd1;
      fresh[j].mlen   = '0;
      fresh[j].link   = (source[j].mlen != '0) ? 2'(j) : source[j].link;
    end
  end

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------
  // first[i][j] is set when stored record i ranks before literal step j.
  // A place past K - 1 is never decoded, so only pairs with i + j < K get
  // a comparator.
  logic [K-1:0][K-1:0] first;

  for (genvar i = 0; i < K; i++) begin : stored_row
    for (genvar j = 0; j < K; j++) begin : step_column
      if (i + j < K) begin : pair
        opp_literal_compare u_compare (
          .stored_valid (stored[i].valid),
          .stored_cost  (stored[i].cost),
          .source_valid (source[j].valid),
          .source_cost  (source[j].cost),
          .price_choice (price_choice),
          .price_pick   (price_pick),
          .stored_ahead (first[i][j])
        );
      end else begin : unused_pair
        assign first[i][j] = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Trace entries and literal length codes of every record
  // ------------------------------------------------------------------------
  // The codes travel with the records into the source list, so pricing in
  // S0 starts from a registered code.
  logic [31:0] stored_entry [K];
  logic [31:0] fresh_entry  [K];
  logic [LL_CODES-1:0] stored_code [K];
  logic [LL_CODES-1:0] fresh_code  [K];

  always_comb begin
    for (int x = 0; x < K; x++) begin
      stored_code[x]  = ll_hot(stored[x].litrun);
      fresh_code[x]   = ll_hot(fresh[x].litrun);
      stored_entry[x] = trace_entry(stored[x].valid, stored[x].mlen, stored[x].link,
                                    stored[x].rep0, stored[x].litrun);
      fresh_entry[x]  = {1'b0, 11'd0, fresh[x].link, fresh[x].litrun} & {32{fresh[x].valid}};
    end
  end

  // ------------------------------------------------------------------------
  // Record slices, then codes and trace entries
  // ------------------------------------------------------------------------
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = RECORD_BITS / SLICES;
  localparam int SIDE_BITS  = 32 + LL_CODES;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic [K-1:0][SLICE_BITS-1:0] stored_part;
    logic [K-1:0][SLICE_BITS-1:0] fresh_part;
    logic [K-1:0][SLICE_BITS-1:0] merged_part;

    for (genvar r = 0; r < K; r++) begin : record
      assign stored_part[r] = stored[r][SLICE_BITS * s +: SLICE_BITS];
      assign fresh_part[r]  = fresh[r][SLICE_BITS * s +: SLICE_BITS];
      assign merged[r][SLICE_BITS * s +: SLICE_BITS] = merged_part[r];
    end

    opp_literal_slice #(.WIDTH(SLICE_BITS)) u_slice (
      .first  (first),
      .stored (stored_part),
      .fresh  (fresh_part),
      .merged (merged_part)
    );
  end

  logic [K-1:0][SIDE_BITS-1:0] stored_side;
  logic [K-1:0][SIDE_BITS-1:0] fresh_side;
  logic [K-1:0][SIDE_BITS-1:0] merged_side;

  for (genvar r = 0; r < K; r++) begin : side
    assign stored_side[r]      = {stored_code[r], stored_entry[r]};
    assign fresh_side[r]       = {fresh_code[r], fresh_entry[r]};
    assign codes[r]            = merged_side[r][SIDE_BITS-1:32];
    assign trace[32 * r +: 32] = merged_side[r][31:0];
  end

  if (K < 4) begin : spare_entries
    assign trace[127:32 * K] = '0;
  end

  opp_literal_slice #(.WIDTH(SIDE_BITS)) u_side_slice (
    .first  (first),
    .stored (stored_side),
    .fresh  (fresh_side),
    .merged (merged_side)
  );

endmodule
