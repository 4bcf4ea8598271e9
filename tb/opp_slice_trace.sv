// ==========================================================================
// opp_slice_trace.sv
// Testbench wrapper that traces the slice for power
// ==========================================================================

`timescale 1ns/1ps

module opp_slice_trace;

  opp_slice_tb bench ();

  // The trace opens at the first accepted transfer, so that its start is the
  // start of the measured traffic and not of reset or price loading.
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      path = "opp_slice.vcd";
    wait (bench.accepted != 0);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    $display("TRACE start_ns %0.3f", $realtime);
  end

endmodule
