// ==========================================================================
// fakeram7_256x32.v
// Behavioural model of the 256x32 macro
// ==========================================================================

// Read data follows the clock edge of a read and holds until the next one.
// A write replaces the word; the kit's stock model ORs it in, which no
// real memory does.
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input       [7:0] addr_in,
  input                we_in,
  input       [31:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
