// ==========================================================================
// opp_late_select.sv
// One gate level for a late list
// ==========================================================================

module opp_late_select #(
  parameter int WIDTH = 464
) (
  input  logic [WIDTH-1:0] early,
  input  logic [WIDTH-1:0] late,
  input  logic             select,
  output logic [WIDTH-1:0] joined
);

  // Kept as its own module, so synthesis cannot pull the late input into
  // the middle of the early OR tree.
  assign joined = early | (late & {WIDTH{select}});

endmodule
