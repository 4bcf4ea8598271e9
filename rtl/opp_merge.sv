// ==========================================================================
// opp_merge.sv
// Top K of 2K arrival records in one cycle
// ==========================================================================

module opp_merge
  import opp_pkg::*;
(
  input  list_t               stored,
  input  list_t               fresh,
  input  logic [K-1:0][24:0]  fresh_key,
  output list_t               merged
);

  // ------------------------------------------------------------------------
  // Stored against new records
  // ------------------------------------------------------------------------
  // A stored list is always in rank order, so of its pairs the lower slot
  // always ranks first and needs no comparator. Of the remaining pairs the
  // lower slot wins a tie, including the tie of two invalid records.
  // stored_first[i][j]: stored record i ranks before new record j. The
  // compares take the valid and cost fields of the new records from their
  // own register copy, so the record register drives only the selects.
  logic [K-1:0][K-1:0] stored_first;

  for (genvar i = 0; i < K; i++) begin : stored_row
    for (genvar j = 0; j < K; j++) begin : fresh_column
      opp_rank_compare u_compare (
        .first_valid  (stored[i].valid),
        .first_cost   (stored[i].cost),
        .second_valid (fresh_key[j][0]),
        .second_cost  (fresh_key[j][24:1]),
        .first_ahead  (stored_first[i][j])
      );
    end
  end

  // ------------------------------------------------------------------------
  // New records among themselves
  // ------------------------------------------------------------------------
  // These come from registered inputs only. fresh_ahead[j] is the one-hot
  // count of new records that rank before new record j.
  logic [K-1:0]        fresh_first [K];
  logic [K-1:0][K-1:0] fresh_ahead;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      fresh_first[j] = '0;
      for (int l = j + 1; l < K; l++)
        fresh_first[j][l] = !fresh_key[l][0] |
                            (fresh_key[j][0] & (fresh_key[j][24:1] <= fresh_key[l][24:1]));
    end
    for (int j = 0; j < K; j++) begin
      logic [2:0] ahead;
      ahead = '0;
      for (int l = 0; l < K; l++) begin
        if (l < j)
          ahead = ahead + {2'd0, fresh_first[l][j]};
        else if (l > j)
          ahead = ahead + {2'd0, !fresh_first[j][l]};
      end
      for (int a = 0; a < K; a++)
        fresh_ahead[j][a] = (ahead == 3'(a));
    end
  end

  // ------------------------------------------------------------------------
  // Record slices
  // ------------------------------------------------------------------------
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = RECORD_BITS / SLICES;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic [K-1:0][SLICE_BITS-1:0] stored_part;
    logic [K-1:0][SLICE_BITS-1:0] fresh_part;
    logic [K-1:0][SLICE_BITS-1:0] merged_part;

    for (genvar r = 0; r < K; r++) begin : record
      assign stored_part[r] = stored[r][SLICE_BITS * s +: SLICE_BITS];
      assign fresh_part[r]  = fresh[r][SLICE_BITS * s +: SLICE_BITS];
      assign merged[r][SLICE_BITS * s +: SLICE_BITS] = merged_part[r];
    end

    opp_merge_slice #(.WIDTH(SLICE_BITS)) u_slice (
      .stored_first (stored_first),
      .fresh_ahead  (fresh_ahead),
      .stored       (stored_part),
      .fresh        (fresh_part),
      .merged       (merged_part)
    );
  end

endmodule
