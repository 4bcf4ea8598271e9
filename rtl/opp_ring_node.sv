// ==========================================================================
// opp_ring_node.sv
// Register ring node and ring ends of both channels
// ==========================================================================

module opp_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [32:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [32:0] ring_out_data,

  // Command channel, ring end
  output logic        cmd_req,
  output logic [9:0]  cmd_addr,
  output logic [15:0] cmd_data,
  input  logic        cmd_ack,

  // Status channel, ring end
  input  logic        stat_req,
  input  logic [3:0]  stat_data,
  output logic        stat_ack,

  input  logic        core_off
);

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] DONE    = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;

  localparam logic [9:0] ADDR_SELECT = 10'h300;
  localparam logic [9:0] ADDR_STATUS = 10'h301;
  localparam logic [9:0] ADDR_CLEAR  = 10'h302;

  // ------------------------------------------------------------------------
  // Crossings from the core clock
  // ------------------------------------------------------------------------

  logic cmd_ack_sync;
  logic stat_req_sync;
  logic core_off_sync;

  opp_sync u_cmd_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cmd_ack),
    .q     (cmd_ack_sync)
  );

  opp_sync u_stat_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  // No ring reset here, so the status copy survives a ring reset
  opp_sync u_core_off_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_off),
    .q     (core_off_sync)
  );

  // ------------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------------

  logic        in_valid;
  logic [32:0] in_frame;

  logic [15:0] in_data;
  logic [9:0]  in_addr;
  logic [1:0]  in_status;
  logic        in_write;
  logic [3:0]  in_hop;

  assign in_data   = in_frame[15:0];
  assign in_addr   = in_frame[25:16];
  assign in_status = in_frame[27:26];
  assign in_write  = in_frame[28];
  assign in_hop    = in_frame[32:29];

  logic here;
  logic passing;
  logic writable;
  logic channel_free;
  logic take_write;

  assign here    = in_valid && (in_status == PENDING) && (in_hop == 4'd0);
  assign passing = in_valid && (in_status == PENDING) && (in_hop != 4'd0);

  // Price tables end at 0x265 and 0x2E5
  always_comb begin
    unique case (in_addr[9:8])
      2'd0, 2'd1: writable = 1'b1;
      2'd2:       writable = (in_addr[6:0] <= 7'h65);
      default:    writable = (in_addr == ADDR_SELECT) || (in_addr == ADDR_CLEAR);
    endcase
  end

  assign channel_free = !cmd_req && !cmd_ack_sync;
  assign take_write   = here && in_write && writable && channel_free;

  // ------------------------------------------------------------------------
  // STATUS
  // ------------------------------------------------------------------------

  logic [3:0]  stat_copy;
  logic [5:0]  status;
  logic [15:0] read_data;

  assign status = {stat_copy[3:2] & {2{!core_off_sync}},
                   core_off_sync,
                   cmd_req,
                   stat_copy[1:0] & {2{!core_off_sync}}};

  assign read_data = (in_addr == ADDR_STATUS) ? {10'd0, status} : 16'd0;

  // ------------------------------------------------------------------------
  // Frame pipeline
  // ------------------------------------------------------------------------

  logic [32:0] out_frame;

  always_comb begin
    out_frame = in_frame;
    if (passing) begin
      out_frame[32:29] = in_hop - 4'd1;
    end else if (here && !in_write) begin
      out_frame[27:26] = DONE;
      out_frame[15:0]  = read_data;
    end else if (here) begin
      out_frame[27:26] = (writable && !channel_free) ? REFUSED : DONE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid       <= 1'b0;
      in_frame       <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      in_valid       <= ring_in_valid;
      in_frame       <= ring_in_data;
      ring_out_valid <= in_valid;
      ring_out_data  <= out_frame;
    end
  end

  // ------------------------------------------------------------------------
  // Command register
  // ------------------------------------------------------------------------

  // Address and data have no reset, so a ring reset cannot change a command
  // that the parser has already begun.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cmd_req <= 1'b0;
    end else if (take_write) begin
      cmd_req <= 1'b1;
    end else if (cmd_ack_sync) begin
      cmd_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_write) begin
      cmd_addr <= in_addr;
      cmd_data <= in_data;
    end
  end

  // ------------------------------------------------------------------------
  // Status copy
  // ------------------------------------------------------------------------

  // The parser forgets its last sent word in reset, so the copy is cleared
  // and no word is taken while the parser is seen off.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stat_ack <= 1'b0;
    end else if (stat_req_sync && !stat_ack && !core_off_sync) begin
      stat_ack <= 1'b1;
    end else if (!stat_req_sync) begin
      stat_ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (core_off_sync) begin
      stat_copy <= '0;
    end else if (stat_req_sync && !stat_ack) begin
      stat_copy <= stat_data;
    end
  end

endmodule
