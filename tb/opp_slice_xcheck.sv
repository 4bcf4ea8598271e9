// ==========================================================================
// opp_slice_xcheck.sv
// Four-state reset check of the slice netlist
// ==========================================================================

`timescale 1ns/1ps

module opp_slice_xcheck;

  // ------------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------------
  localparam real CLK_HIGH_NS       = 0.454;
  localparam real CLK_LOW_NS        = 0.455;
  localparam int  RST_CYCLES        = 4;
  localparam int  RING_RST_CYCLES   = 4;
  localparam int  RESET_EDGES       = 3;
  localparam int  CHECK_CYCLES      = 200;
  localparam int  RING_CHECK_CYCLES = 20;

  // ------------------------------------------------------------------------
  // Ports of the slice
  // ------------------------------------------------------------------------
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          cand_valid;
  wire           cand_ready;
  logic [135:0]  cand_data;
  wire           seq_valid;
  logic          seq_ready;
  wire  [47:0]   seq_data;
  logic          ring_in_valid;
  logic [32:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [32:0]   ring_out_data;
  logic          pwr_req;
  wire           pwr_ack;
  logic [543:0]  bus_in;
  wire  [543:0]  bus_out;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;

  opp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (seq_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  // The ring clock starts off the core clock grid, as the two are unrelated.
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Every valid is low and every data input is unknown, which the
  // interface allows while its valid is low.
  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    pwr_req       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 'x;
    cand_valid    = 1'b0;
    cand_data     = 'x;
    seq_ready     = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    bus_in        = 'x;
  end

  // Both resets for their minimum length
  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  bit    clk_check_on;
  bit    ring_check_on;
  int    samples;
  bit    seen [4];
  string report;

  task automatic unknown(input int index, input string port, input logic value);
    if ($isunknown(value)) begin
      samples = samples + 1;
      if (!seen[index]) begin
        seen[index] = 1'b1;
        if (report.len() == 0) report = port;
        else report = {report, ", ", port};
        $display("%0.3f ns: %s is %b", $realtime, port, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (clk_check_on) begin
      unknown(0, "cand_ready", cand_ready);
      unknown(1, "seq_valid", seq_valid);
      unknown(2, "pwr_ack", pwr_ack);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check_on) unknown(3, "ring_out_valid", ring_out_valid);
  end

  // Each domain is checked from the third edge after its reset rises
  initial begin
    clk_check_on = 1'b0;
    ring_check_on = 1'b0;
    samples = 0;
    report = "";
    for (int i = 0; i < 4; i++) seen[i] = 1'b0;
    fork
      begin
        wait (rst_n);
        repeat (RESET_EDGES) @(posedge clk);
        clk_check_on = 1'b1;
        repeat (CHECK_CYCLES) @(posedge clk);
      end
      begin
        wait (ring_rst_n);
        repeat (RESET_EDGES) @(posedge ring_clk);
        ring_check_on = 1'b1;
        repeat (RING_CHECK_CYCLES) @(posedge ring_clk);
      end
    join
    if (pwr_ack !== 1'b0)
      $display("%0.3f ns: power-up not complete, pwr_ack %b", $realtime, pwr_ack);
    if (samples == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %s unknown after reset, %0d samples", report, samples);
    $finish;
  end

endmodule
