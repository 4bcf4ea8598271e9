// ==========================================================================
// opp_aon.sv
// Always-on ports, channels, sequencer and isolation
// ==========================================================================

module opp_aon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // West candidate port
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [135:0] cand_data,

  // East sequence port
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

  // Scan
  input  logic         scan_en,
  output logic [7:0]   scan_out,

  // Parser
  output logic         core_clk,
  output logic         core_rst_n,
  output logic         core_cand_valid,
  input  logic         core_cand_ready,
  output logic [135:0] core_cand_data,
  input  logic         core_seq_valid,
  output logic         core_seq_ready,
  input  logic [47:0]  core_seq_data,
  output logic         core_cmd_req,
  output logic [9:0]   core_cmd_addr,
  output logic [15:0]  core_cmd_data,
  input  logic         core_cmd_ack,
  input  logic         core_stat_req,
  input  logic [3:0]   core_stat_data,
  output logic         core_stat_ack,
  input  logic         core_idle,
  input  logic [5:0]   core_scan_out
);

  // ==========================================================================
  // Resets and power request
  // ==========================================================================

  logic clk_rst_n;
  logic ring_clk_rst_n;
  logic pwr_req_sync;

  // Both synchronizer outputs serve as synchronous resets
  opp_sync u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (clk_rst_n)
  );

  opp_sync u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_clk_rst_n)
  );

  // The ring reset, seen on clk, also holds the core end of both channels.
  // Until the ring end has taken its own reset, three ring_clk edges after
  // ring_rst_n falls, its request may hold any value, and the parser must
  // not take it for a command.
  logic ring_rst_n_on_clk;
  logic channel_rst_n;

  opp_sync u_ring_rst_clk_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_n_on_clk)
  );

  assign channel_rst_n = clk_rst_n & ring_rst_n_on_clk;

  // No reset, so a request held through rst_n keeps the parser off
  opp_sync u_pwr_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pwr_req),
    .q     (pwr_req_sync)
  );

  // ==========================================================================
  // Isolation clamps
  // ==========================================================================

  logic       isolation_n;
  logic       cand_ready_clamped;
  logic       seq_valid_clamped;
  logic       cmd_ack_clamped;
  logic       stat_req_clamped;
  logic       idle_clamped;
  logic [5:0] scan_out_clamped;

  opp_clamp u_clamp_cand_ready (
    .enable (isolation_n),
    .d      (core_cand_ready),
    .q      (cand_ready_clamped)
  );

  opp_clamp u_clamp_seq_valid (
    .enable (isolation_n),
    .d      (core_seq_valid),
    .q      (seq_valid_clamped)
  );

  opp_clamp u_clamp_cmd_ack (
    .enable (isolation_n),
    .d      (core_cmd_ack),
    .q      (cmd_ack_clamped)
  );

  opp_clamp u_clamp_stat_req (
    .enable (isolation_n),
    .d      (core_stat_req),
    .q      (stat_req_clamped)
  );

  opp_clamp u_clamp_idle (
    .enable (isolation_n),
    .d      (core_idle),
    .q      (idle_clamped)
  );

  // The isolation flop sits on scan chain 0 and takes chain data during
  // shift, so scan_en holds the scan output clamps open. Shift therefore
  // needs the parser powered.
  logic scan_out_enable;

  assign scan_out_enable = isolation_n | scan_en;

  opp_clamp #(
    .WIDTH (6)
  ) u_clamp_scan_out (
    .enable (scan_out_enable),
    .d      (core_scan_out),
    .q      (scan_out_clamped)
  );

  // Chains 0 and 1 are stitched after placement
  assign scan_out = {scan_out_clamped, 2'b00};

  // ==========================================================================
  // Sequencer and core clock
  // ==========================================================================

  logic core_off;
  logic draining;
  logic drained;
  logic clock_on;
  logic cand_port_empty;
  logic seq_port_empty;
  logic cmd_idle;
  logic stat_idle;

  opp_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .pwr_req     (pwr_req_sync),
    .drained     (drained),
    .isolation_n (isolation_n),
    .clock_on    (clock_on),
    .core_rst_n  (core_rst_n),
    .pwr_ack     (pwr_ack),
    .core_off    (core_off),
    .draining    (draining)
  );

  assign drained = cand_port_empty
                && seq_port_empty
                && idle_clamped
                && cmd_idle
                && stat_idle;

  opp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_on),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================

  opp_cand_port u_cand_port (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .core_off   (core_off),
    .draining   (draining),
    .empty      (cand_port_empty),
    .core_valid (core_cand_valid),
    .core_ready (cand_ready_clamped),
    .core_data  (core_cand_data)
  );

  opp_seq_port u_seq_port (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .core_valid (seq_valid_clamped),
    .core_ready (core_seq_ready),
    .core_data  (core_seq_data),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_data   (seq_data),
    .empty      (seq_port_empty)
  );

  // ==========================================================================
  // Channels, core clock end
  // ==========================================================================

  logic       cmd_req_ring;
  logic       cmd_ack_launch;
  logic       stat_req_launch;
  logic [3:0] stat_word;
  logic       stat_ack_ring;

  opp_sync u_cmd_req_sync (
    .clk   (clk),
    .rst_n (channel_rst_n),
    .d     (cmd_req_ring),
    .q     (core_cmd_req)
  );

  opp_sync u_stat_ack_sync (
    .clk   (clk),
    .rst_n (channel_rst_n),
    .d     (stat_ack_ring),
    .q     (core_stat_ack)
  );

  // The clamped levels are registered before they cross, so a clamp edge
  // cannot reach a synchronizer as a glitch. The status word is captured here
  // under the clamped request because the ring end samples it up to three
  // ring cycles later, when the parser may already be off.
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      cmd_ack_launch  <= 1'b0;
      stat_req_launch <= 1'b0;
      stat_word       <= '0;
    end else begin
      cmd_ack_launch  <= cmd_ack_clamped;
      stat_req_launch <= stat_req_clamped;
      if (stat_req_clamped && !stat_req_launch) begin
        stat_word <= core_stat_data;
      end
    end
  end

  assign cmd_idle  = !core_cmd_req && !cmd_ack_clamped && !cmd_ack_launch;
  assign stat_idle = !stat_req_clamped && !stat_req_launch && !core_stat_ack;

  // ==========================================================================
  // Ring node
  // ==========================================================================

  opp_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_clk_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_req        (cmd_req_ring),
    .cmd_addr       (core_cmd_addr),
    .cmd_data       (core_cmd_data),
    .cmd_ack        (cmd_ack_launch),
    .stat_req       (stat_req_launch),
    .stat_data      (stat_word),
    .stat_ack       (stat_ack_ring),
    .core_off       (core_off)
  );

endmodule
