// ==========================================================================
// opp_clamp.sv
// Isolation clamp, one AND gate per bit
// ==========================================================================

module opp_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *)
    AND2x2_ASAP7_75t_R u_and (
      .A (d[i]),
      .B (enable),
      .Y (q[i])
    );
  end

endmodule
