// ==========================================================================
// opp_bus_pipe.sv
// Inter-slice bus, two flop stages without reset
// ==========================================================================

module opp_bus_pipe #(
  parameter int WIDTH = 544
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage   <= bus_in;
    bus_out <= stage;
  end

endmodule
