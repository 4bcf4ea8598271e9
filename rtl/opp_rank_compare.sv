// ==========================================================================
// opp_rank_compare.sv
// Rank of two arrival records by valid and cost
// ==========================================================================

module opp_rank_compare (
  input  logic        first_valid,
  input  logic [23:0] first_cost,
  input  logic        second_valid,
  input  logic [23:0] second_cost,
  output logic        first_ahead
);

  // ------------------------------------------------------------------------
  // Bit compare
  // ------------------------------------------------------------------------
  logic [23:0] above;
  logic [23:0] equal;

  assign above = first_cost & ~second_cost;
  assign equal = ~(first_cost ^ second_cost);

  // ------------------------------------------------------------------------
  // Four-bit blocks
  // ------------------------------------------------------------------------
  logic [5:0] block_above;
  logic [5:1] block_equal;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      block_above[b] = above[4 * b + 3] |
                       (equal[4 * b + 3] & above[4 * b + 2]) |
                       (equal[4 * b + 3] & equal[4 * b + 2] & above[4 * b + 1]) |
                       (equal[4 * b + 3] & equal[4 * b + 2] & equal[4 * b + 1] & above[4 * b]);
    end
    for (int b = 1; b < 6; b++)
      block_equal[b] = &equal[4 * b +: 4];
  end

  // ------------------------------------------------------------------------
  // Block prefix
  // ------------------------------------------------------------------------
  logic high_above;
  logic high_equal;
  logic low_above;
  logic cost_above;

  assign high_above = block_above[5] |
                      (block_equal[5] & block_above[4]) |
                      (block_equal[5] & block_equal[4] & block_above[3]);
  assign high_equal = &block_equal[5:3];
  assign low_above  = block_above[2] |
                      (block_equal[2] & block_above[1]) |
                      (block_equal[2] & block_equal[1] & block_above[0]);
  assign cost_above = high_above | (high_equal & low_above);

  // A tie goes to the first record, including the tie of two invalid ones.
  assign first_ahead = !second_valid | (first_valid & !cost_above);

endmodule
