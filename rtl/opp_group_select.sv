// ==========================================================================
// opp_group_select.sv
// Bank group list joined to an early list
// ==========================================================================

module opp_group_select #(
  parameter int WIDTH = 464
) (
  input  logic [WIDTH-1:0]       early,
  input  logic [3:0][WIDTH-1:0]  groups,
  input  logic [3:0]             select,
  output logic [WIDTH-1:0]       joined
);

  // Kept as its own module, so synthesis builds a balanced tree here. It
  // cannot see that the bank data arrives long after the select and the
  // early list.
  assign joined = early |
                  ((groups[0] & {WIDTH{select[0]}}) | (groups[1] & {WIDTH{select[1]}})) |
                  ((groups[2] & {WIDTH{select[2]}}) | (groups[3] & {WIDTH{select[3]}}));

endmodule
