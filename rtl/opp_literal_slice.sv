// ==========================================================================
// opp_literal_slice.sv
// Rank decode and select of one literal merge slice
// ==========================================================================

module opp_literal_slice
  import opp_pkg::K;
#(
  parameter int WIDTH = 29
) (
  input  logic [K-1:0][K-1:0]     first,
  input  logic [K-1:0][WIDTH-1:0] stored,
  input  logic [K-1:0][WIDTH-1:0] fresh,
  output logic [K-1:0][WIDTH-1:0] merged
);

  // ------------------------------------------------------------------------
  // Rank decode
  // ------------------------------------------------------------------------
  // Both inputs are in rank order, so the literal steps ahead of a stored
  // record, and the stored records ahead of a literal step, are prefixes.
  // first[i][j] is set when stored record i ranks before literal step j.
  logic [K-1:0] stored_place [K];
  logic [K-1:0] fresh_place  [K];

  always_comb begin
    for (int i = 0; i < K; i++) begin
      for (int k = 0; k < K; k++) begin
        if (k < i)
          stored_place[i][k] = 1'b0;
        else if (k == i)
          stored_place[i][k] = first[i][0];
        else
          stored_place[i][k] = !first[i][(k > i) ? k - i - 1 : 0] & first[i][k - i];
      end
    end
    for (int j = 0; j < K; j++) begin
      for (int k = 0; k < K; k++) begin
        if (k < j)
          fresh_place[j][k] = 1'b0;
        else if (k == j)
          fresh_place[j][k] = !first[0][j];
        else
          fresh_place[j][k] = first[(k > j) ? k - j - 1 : 0][j] & !first[k - j][j];
      end
    end
  end

  // ------------------------------------------------------------------------
  // One-hot select
  // ------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < K; k++) begin
      merged[k] = '0;
      for (int x = 0; x <= k; x++) begin
        merged[k] = merged[k] | (stored[x] & {WIDTH{stored_place[x][k]}});
        merged[k] = merged[k] | (fresh[x] & {WIDTH{fresh_place[x][k]}});
      end
    end
  end

endmodule
