// ==========================================================================
// opp_slice.sv
// Sunstone-OPP parser slice, top level
// ==========================================================================

module opp_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Candidate transfers, west
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [135:0] cand_data,

  // Sequences, east
  output logic         seq_valid,
  input  logic         seq_ready,
  output logic [47:0]  seq_data,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [32:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [32:0]  ring_out_data,

  // Power handshake
  input  logic         pwr_req,
  output logic         pwr_ack,

  // Inter-slice bus
  input  logic [543:0] bus_in,
  output logic [543:0] bus_out,

  // Scan, chains 0 and 1 are always-on and stitched after placement
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic         core_clk;
  logic         core_rst_n;
  logic         core_cand_valid;
  logic         core_cand_ready;
  logic [135:0] core_cand_data;
  logic         core_seq_valid;
  logic         core_seq_ready;
  logic [47:0]  core_seq_data;
  logic         core_cmd_req;
  logic [9:0]   core_cmd_addr;
  logic [15:0]  core_cmd_data;
  logic         core_cmd_ack;
  logic         core_stat_req;
  logic [3:0]   core_stat_data;
  logic         core_stat_ack;
  logic         core_idle;
  logic [5:0]   core_scan_out;

  // ==========================================================================
  // Always-on logic
  // ==========================================================================

  opp_aon u_aon (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .seq_valid       (seq_valid),
    .seq_ready       (seq_ready),
    .seq_data        (seq_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack),
    .scan_en         (scan_en),
    .scan_out        (scan_out),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_cand_valid (core_cand_valid),
    .core_cand_ready (core_cand_ready),
    .core_cand_data  (core_cand_data),
    .core_seq_valid  (core_seq_valid),
    .core_seq_ready  (core_seq_ready),
    .core_seq_data   (core_seq_data),
    .core_cmd_req    (core_cmd_req),
    .core_cmd_addr   (core_cmd_addr),
    .core_cmd_data   (core_cmd_data),
    .core_cmd_ack    (core_cmd_ack),
    .core_stat_req   (core_stat_req),
    .core_stat_data  (core_stat_data),
    .core_stat_ack   (core_stat_ack),
    .core_idle       (core_idle),
    .core_scan_out   (core_scan_out)
  );

  opp_bus_pipe u_bus (
    .clk     (clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // ==========================================================================
  // Parser on the switched rail
  // ==========================================================================

  opp_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cand_valid (core_cand_valid),
    .cand_ready (core_cand_ready),
    .cand_data  (core_cand_data),
    .seq_valid  (core_seq_valid),
    .seq_ready  (core_seq_ready),
    .seq_data   (core_seq_data),
    .cmd_req    (core_cmd_req),
    .cmd_addr   (core_cmd_addr),
    .cmd_data   (core_cmd_data),
    .cmd_ack    (core_cmd_ack),
    .stat_req   (core_stat_req),
    .stat_data  (core_stat_data),
    .stat_ack   (core_stat_ack),
    .idle       (core_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:2]),
    .scan_out   (core_scan_out)
  );

endmodule
