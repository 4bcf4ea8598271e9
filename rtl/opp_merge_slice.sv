// ==========================================================================
// opp_merge_slice.sv
// Rank decode and record select of one merge slice
// ==========================================================================

module opp_merge_slice #(
  parameter int WIDTH = 29
) (
  input  logic [3:0][3:0]       stored_first,
  input  logic [3:0][3:0]       fresh_ahead,
  input  logic [3:0][WIDTH-1:0] stored,
  input  logic [3:0][WIDTH-1:0] fresh,
  output logic [3:0][WIDTH-1:0] merged
);

  // Every slice decodes the ranks again from the comparator outputs, so a
  // place select drives only the bits of its own slice.

  // ------------------------------------------------------------------------
  // Rank of the stored records
  // ------------------------------------------------------------------------
  // Stored record i lands at i plus the number of new records ahead of it.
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
  // list, so their count is read from the edge of stored_first[.][j].
  logic [3:0] fresh_place [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:0] prefix;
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
          fresh_place[j][k] = fresh_place[j][k] | (prefix[m] & fresh_ahead[j][k - m]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // One-hot select
  // ------------------------------------------------------------------------
  // Stored record x never lands ahead of place x.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[k] = '0;
      for (int x = 0; x < 4; x++) begin
        if (x <= k)
          merged[k] = merged[k] | (stored[x] & {WIDTH{stored_place[x][k]}});
        merged[k] = merged[k] | (fresh[x] & {WIDTH{fresh_place[x][k]}});
      end
    end
  end

endmodule
