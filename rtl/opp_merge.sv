// ==========================================================================
// opp_merge.sv
// Top 4 of 8 arrival records in one cycle
// ==========================================================================

module opp_merge
  import opp_pkg::*;
(
  input  list_t stored,
  input  list_t fresh,
  output list_t merged
);

  // ------------------------------------------------------------------------
  // Comparator matrix
  // ------------------------------------------------------------------------
  // A stored list is always in rank order, so of its six pairs the lower
  // slot always ranks first and needs no comparator. Of the remaining pairs
  // the lower slot wins a tie, including the tie of two invalid records.
  // stored_first[i][j]: stored record i ranks before new record j
  // fresh_first[j][l]:  new record j ranks before new record l, j < l
  logic [3:0] stored_first [4];
  logic [3:0] fresh_first  [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++)
        stored_first[i][j] = !fresh[j].valid |
                             (stored[i].valid & (stored[i].cost <= fresh[j].cost));
    end
    for (int j = 0; j < 4; j++) begin
      fresh_first[j] = '0;
      for (int l = j + 1; l < 4; l++)
        fresh_first[j][l] = !fresh[l].valid |
                            (fresh[j].valid & (fresh[j].cost <= fresh[l].cost));
    end
  end

  // ------------------------------------------------------------------------
  // Rank of the stored records
  // ------------------------------------------------------------------------
  // Stored record i lands at i plus the number of new records ahead of it.
  // The count is decoded from threshold terms rather than an adder, which
  // keeps the decode at a few gate levels behind the comparators.
  logic [3:0] stored_place [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [3:0] behind;
      logic [4:0] at_least;
      behind      = ~stored_first[i];
      at_least[0] = 1'b1;
      at_least[1] = |behind;
      at_least[2] = (behind[0] & behind[1]) | (behind[0] & behind[2]) | (behind[0] & behind[3]) |
                    (behind[1] & behind[2]) | (behind[1] & behind[3]) | (behind[2] & behind[3]);
      at_least[3] = (behind[0] & behind[1] & behind[2]) | (behind[0] & behind[1] & behind[3]) |
                    (behind[0] & behind[2] & behind[3]) | (behind[1] & behind[2] & behind[3]);
      at_least[4] = &behind;
      for (int k = 0; k < 4; k++) begin
        if (k < i)
          stored_place[i][k] = 1'b0;
        else
          stored_place[i][k] = at_least[k - i] & !at_least[k - i + 1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Rank of the new records
  // ------------------------------------------------------------------------
  // The stored records ahead of a new record are a prefix of the stored
  // list, so their count is read from the edge of stored_first[.][j]. The
  // count of new records ahead comes from registered inputs only.
  logic [3:0] fresh_place [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] ahead;
      logic [3:0] ahead_is;
      logic [4:0] prefix;
      ahead = '0;
      for (int l = 0; l < 4; l++) begin
        if (l < j)
          ahead = ahead + {2'd0, fresh_first[l][j]};
        else if (l > j)
          ahead = ahead + {2'd0, !fresh_first[j][l]};
      end
      for (int a = 0; a < 4; a++)
        ahead_is[a] = (ahead == 3'(a));
      for (int m = 0; m < 5; m++) begin
        logic before_edge;
        logic after_edge;
        before_edge = (m == 0) ? 1'b1 : stored_first[(m == 0) ? 0 : m - 1][j];
        after_edge  = (m == 4) ? 1'b0 : stored_first[(m == 4) ? 3 : m][j];
        prefix[m]   = before_edge & !after_edge;
      end
      for (int k = 0; k < 4; k++) begin
        fresh_place[j][k] = 1'b0;
        for (int m = 0; m <= k; m++)
          fresh_place[j][k] = fresh_place[j][k] | (prefix[m] & ahead_is[k - m]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // One-hot select
  // ------------------------------------------------------------------------
  // Stored record x never lands ahead of place x, so place k has k + 1
  // stored candidates and four new ones.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[k] = '0;
      for (int x = 0; x < 4; x++) begin
        if (x <= k)
          merged[k] = merged[k] | (stored[x] & {RECORD_BITS{stored_place[x][k]}});
        merged[k] = merged[k] | (fresh[x] & {RECORD_BITS{fresh_place[x][k]}});
      end
    end
  end

endmodule
