// ==========================================================================
// opp_merge_slice.sv
// Rank decode and record select of one merge slice
// ==========================================================================

module opp_merge_slice
  import opp_pkg::K;
#(
  parameter int WIDTH = 29
) (
  input  logic [K-1:0][K-1:0]     stored_first,
  input  logic [K-1:0][K-1:0]     fresh_ahead,
  input  logic [K-1:0][WIDTH-1:0] stored,
  input  logic [K-1:0][WIDTH-1:0] fresh,
  output logic [K-1:0][WIDTH-1:0] merged
);

  // Every slice decodes the ranks again from the comparator outputs, so a
  // place select drives only the bits of its own slice.

  // ------------------------------------------------------------------------
  // Rank of the stored records
  // ------------------------------------------------------------------------
  // Stored record i lands at i plus the number of new records ahead of it.
  // at_least[m] is set when at least m new records rank before it.
  logic [K-1:0] stored_place [K];

  always_comb begin
    for (int i = 0; i < K; i++) begin
      logic [K-1:0] behind;
      logic [K:0]   at_least;
      logic [2:0]   count;
      behind = ~stored_first[i];
      count  = '0;
      for (int j = 0; j < K; j++)
        count = count + {2'd0, behind[j]};
      for (int m = 0; m <= K; m++)
        at_least[m] = (count >= 3'(m));
      for (int k = 0; k < K; k++) begin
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
  logic [K-1:0] fresh_place [K];

  always_comb begin
    for (int j = 0; j < K; j++) begin
      logic [K:0] prefix;
      for (int m = 0; m <= K; m++) begin
        logic before_edge;
        logic after_edge;
        before_edge = (m == 0) ? 1'b1 : stored_first[(m == 0) ? 0 : m - 1][j];
        after_edge  = (m == K) ? 1'b0 : stored_first[(m == K) ? 0 : m][j];
        prefix[m]   = before_edge & !after_edge;
      end
      for (int k = 0; k < K; k++) begin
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
    for (int k = 0; k < K; k++) begin
      merged[k] = '0;
      for (int x = 0; x < K; x++) begin
        if (x <= k)
          merged[k] = merged[k] | (stored[x] & {WIDTH{stored_place[x][k]}});
        merged[k] = merged[k] | (fresh[x] & {WIDTH{fresh_place[x][k]}});
      end
    end
  end

endmodule
