// ==========================================================================
// opp_slice_tb.sv
// Self-checking testbench of the parser slice
// ==========================================================================

`timescale 1ns/1ps

module opp_slice_tb;

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------
  localparam int MAX_CANDS    = 65536;
  localparam int MAX_SEQS     = 4096;
  localparam int MAX_PROGRAM  = 512;
  localparam int MAX_PHASES   = 8;
  localparam int RING_WINDOW  = 4;
  localparam int STATUS_WAIT  = 25;

  localparam logic [9:0] ADDR_SELECT = 10'h300;
  localparam logic [9:0] ADDR_STATUS = 10'h301;
  localparam logic [9:0] ADDR_CLEAR  = 10'h302;

  localparam int ST_LOADED   = 0;
  localparam int ST_ACTIVE   = 1;
  localparam int ST_PENDING  = 2;
  localparam int ST_OFF      = 3;
  localparam int ST_BAD_LANE = 4;
  localparam int ST_WRITE    = 5;

  localparam logic [1:0] FRAME_PENDING = 2'd0;
  localparam logic [1:0] FRAME_DONE    = 2'd1;
  localparam logic [1:0] FRAME_REFUSED = 2'd2;

  localparam logic [7:0] MARK_HOLD   = 8'h01;
  localparam logic [7:0] MARK_REPORT = 8'h02;
  localparam logic [7:0] MARK_EXACT  = 8'h04;

  // ------------------------------------------------------------------------
  // Ports of the slice
  // ------------------------------------------------------------------------
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          cand_valid;
  logic          cand_ready;
  logic [135:0]  cand_data;
  logic          seq_valid;
  logic          seq_ready;
  logic [47:0]   seq_data;
  logic          ring_in_valid;
  logic [32:0]   ring_in_data;
  logic          ring_out_valid;
  logic [32:0]   ring_out_data;
  logic          pwr_req;
  logic          pwr_ack;
  logic [543:0]  bus_in;
  logic [543:0]  bus_out;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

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
  // Run control
  // ------------------------------------------------------------------------
  string  test;
  real    period_ns;
  real    clk_high_ns;
  real    clk_low_ns;
  real    watchdog_ns;
  string  then_test;
  int     failures;
  bit     ready_allowed;
  int     current_phase;
  bit     core_check_on;
  bit     price_check_on;
  bit     expect_drained;
  int     pwr_req_edges;
  bit     pwr_ack_q;
  int     rst_low_edges;
  int unsigned power_up_from;
  int unsigned pwr_ack_fell;

  // Every failure is counted, because $finish only takes effect when the
  // caller next waits, and the verdict of finish_run must still see it.
  task automatic fail(input string reason);
    failures = failures + 1;
    $display("%0.1f ns: check failed: %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // A wrong sequence of a directed phase is counted without ending the run,
  // so that the run lists every case of the phase that fails.
  bit list_misses;

  task automatic miss(input string reason);
    failures = failures + 1;
    $display("%0.1f ns: check failed: %s", $realtime, reason);
    $display("BENCH FAIL %s", reason);
  endtask

  task automatic note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endtask

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    wait (clk_low_ns > 0.0);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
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

  int unsigned cycle;
  int unsigned ring_cycle;

  always @(posedge clk) cycle = cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------
  localparam int PRICE_SETS = 8;
  localparam int SET_A      = 0;
  localparam int SET_B      = 1;
  localparam int SET_C      = 2;
  localparam int SET_D      = 3;
  localparam int SET_E      = 4;
  localparam int SET_F      = 5;
  localparam int SET_G      = 6;
  localparam int SET_H      = 7;

  logic [175:0] cands    [0:MAX_CANDS];
  logic [55:0]  seqs     [0:MAX_SEQS];
  logic [27:0]  prices_a [0:MAX_PROGRAM];
  logic [27:0]  prices_b [0:MAX_PROGRAM];
  logic [27:0]  prices_c [0:MAX_PROGRAM];
  logic [27:0]  prices_d [0:MAX_PROGRAM];
  logic [27:0]  prices_f [0:MAX_PROGRAM];
  logic [27:0]  prices_g [0:MAX_PROGRAM];
  logic [27:0]  prices_h [0:MAX_PROGRAM];
  logic [27:0]  discards [0:MAX_PROGRAM];

  function automatic logic [27:0] price_entry(input int set, input int index);
    case (set)
      SET_A:   return prices_a[index];
      SET_B:   return prices_b[index];
      SET_C:   return prices_c[index];
      SET_D:   return prices_d[index];
      SET_F:   return prices_f[index];
      SET_G:   return prices_g[index];
      SET_H:   return prices_h[index];
      default: return discards[index];
    endcase
  endfunction

  int cand_count;
  int seq_count;
  int phase_cand_first [MAX_PHASES];
  int phase_cand_end   [MAX_PHASES];
  int phase_seq_first  [MAX_PHASES];
  int phase_seq_end    [MAX_PHASES];

  function automatic int cand_phase(input int index);
    return int'(cands[index][151:144]);
  endfunction

  function automatic int seq_phase(input int index);
    return int'(seqs[index][55:48]);
  endfunction

  task automatic load_cases();
    string base;
    base = {"tests/cases/", test};
    for (int i = 0; i <= MAX_CANDS; i++) cands[i] = '0;
    for (int i = 0; i <= MAX_SEQS; i++) seqs[i] = '0;
    for (int i = 0; i <= MAX_PROGRAM; i++) begin
      prices_a[i] = '0;
      prices_b[i] = '0;
      prices_c[i] = '0;
      prices_d[i] = '0;
      prices_f[i] = '0;
      prices_g[i] = '0;
      prices_h[i] = '0;
      discards[i] = '0;
    end
    $readmemh({base, "_cand.hex"}, cands);
    $readmemh({base, "_seq.hex"}, seqs);
    $readmemh("tests/cases/prices_a.hex", prices_a);
    $readmemh("tests/cases/prices_b.hex", prices_b);
    $readmemh("tests/cases/prices_c.hex", prices_c);
    $readmemh("tests/cases/prices_d.hex", prices_d);
    $readmemh("tests/cases/prices_f.hex", prices_f);
    $readmemh("tests/cases/prices_g.hex", prices_g);
    $readmemh("tests/cases/prices_h.hex", prices_h);
    $readmemh("tests/cases/discards.hex", discards);
    cand_count = int'(cands[0]);
    seq_count = int'(seqs[0]);
    if (cand_count == 0 || cand_count > MAX_CANDS || seq_count == 0 || seq_count > MAX_SEQS)
      fail($sformatf("case files of %s missing or too large", test));
    for (int set = 0; set < PRICE_SETS; set++)
      if (price_entry(set, 0) == 0 || price_entry(set, 0) > MAX_PROGRAM)
        fail("price files missing");

    for (int p = 0; p < MAX_PHASES; p++) begin
      phase_cand_first[p] = 0;
      phase_cand_end[p] = 0;
      phase_seq_first[p] = 0;
      phase_seq_end[p] = 0;
    end
    for (int i = cand_count; i >= 1; i--) phase_cand_first[cand_phase(i)] = i;
    for (int i = 1; i <= cand_count; i++) phase_cand_end[cand_phase(i)] = i + 1;
    for (int p = 0; p < MAX_PHASES; p++) begin
      phase_seq_first[p] = seq_count + 1;
      phase_seq_end[p] = seq_count + 1;
    end
    for (int i = seq_count; i >= 1; i--) phase_seq_first[seq_phase(i)] = i;
    for (int i = 1; i <= seq_count; i++) phase_seq_end[seq_phase(i)] = i + 1;
    for (int p = MAX_PHASES - 2; p >= 0; p--) begin
      if (phase_seq_first[p] > seq_count) begin
        phase_seq_first[p] = phase_seq_first[p + 1];
        phase_seq_end[p] = phase_seq_first[p + 1];
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Inter-slice bus
  // ------------------------------------------------------------------------
  bit           bus_invert;
  bit           bus_check_on;
  int           bus_edges;
  logic [543:0] bus_seen [2];

  function automatic logic [543:0] random_bus();
    logic [543:0] value;
    for (int i = 0; i < 17; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  always @(negedge clk) begin
    if (bus_invert) bus_in <= ~bus_in;
    else bus_in <= random_bus();
  end

  always @(posedge clk) begin
    if (bus_check_on) begin
      if (bus_edges >= 2 && bus_out !== bus_seen[1])
        fail("bus_out is not bus_in of two cycles before");
      bus_seen[1] = bus_seen[0];
      bus_seen[0] = bus_in;
      if (bus_edges < 2) bus_edges = bus_edges + 1;
    end
  end

  // ------------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [32:0] data;
    logic        command;
    logic [7:0]  tag;
    logic        may_drop;
    logic        must_drop;
  } ring_slot_t;

  typedef struct packed {
    logic [32:0] data;
    logic [7:0]  tag;
  } ring_command_t;

  ring_command_t ring_queue [$];
  ring_slot_t    ring_driven;
  ring_slot_t    ring_seen [2];

  bit          ring_check_on;
  bit          ring_filler;
  int          ring_filler_percent;
  int          ring_reset_window;
  int          ring_low_edges;
  int          ring_resets;
  int          ring_refusals;
  int          ring_unmapped_reads;
  logic [7:0]  ring_next_tag;
  bit          ring_result_ready [256];
  logic [1:0]  ring_result_status [256];
  logic [15:0] ring_result_data [256];
  bit          ring_result_lost [256];

  function automatic logic [32:0] frame(input logic [3:0] hop, input logic write,
                                        input logic [1:0] status,
                                        input logic [9:0] address,
                                        input logic [15:0] data);
    return {hop, write, status, address, data};
  endfunction

  function automatic logic [9:0] unmapped_address();
    case ($urandom_range(0, 2))
      0:       return 10'h266 + 10'($urandom_range(0, 25));
      1:       return 10'h2E6 + 10'($urandom_range(0, 25));
      default: return 10'h303 + 10'($urandom_range(0, 252));
    endcase
  endfunction

  // Filler frames exercise forwarding: other hops, finished frames, and
  // reads and writes of unused addresses. Frames for other slices use every
  // address, price buffers included, so a wrong hop decode corrupts the parse.
  function automatic ring_slot_t filler_frame();
    ring_slot_t slot;
    logic [1:0] status;
    slot = '0;
    slot.data = {$urandom, 1'b0};
    slot.data[0] = 1'($urandom);
    case ($urandom_range(0, 9))
      0, 1, 2: slot.valid = 1'b0;
      3, 4, 5: begin
        slot.valid = 1'b1;
        slot.data[32:29] = 4'($urandom_range(1, 15));
        slot.data[27:26] = FRAME_PENDING;
      end
      6, 7, 8: begin
        slot.valid = 1'b1;
        status = 2'($urandom_range(1, 3));
        slot.data[27:26] = status;
      end
      default: begin
        slot.valid = 1'b1;
        slot.data = frame(4'd0, 1'($urandom), FRAME_PENDING, unmapped_address(),
                          16'($urandom));
      end
    endcase
    return slot;
  endfunction

  always @(negedge ring_clk) begin
    ring_slot_t slot;
    slot = '0;
    if (ring_queue.size() > 0) begin
      ring_command_t command;
      command = ring_queue.pop_front();
      slot.valid = 1'b1;
      slot.data = command.data;
      slot.command = 1'b1;
      slot.tag = command.tag;
    end else if (ring_filler && $urandom_range(0, 99) < ring_filler_percent) begin
      slot = filler_frame();
    end else begin
      slot.data = {$urandom, 1'b0};
    end
    ring_driven = slot;
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
  end

  task automatic ring_result(input ring_slot_t slot, input logic [1:0] status,
                             input logic [15:0] data, input bit lost);
    if (slot.command) begin
      ring_result_status[slot.tag] = status;
      ring_result_data[slot.tag] = data;
      ring_result_lost[slot.tag] = lost;
      ring_result_ready[slot.tag] = 1'b1;
    end
  endtask

  task automatic check_frame(input ring_slot_t slot);
    logic [3:0]  hop;
    logic [1:0]  status;
    logic [32:0] expected;
    hop = slot.data[32:29];
    status = slot.data[27:26];

    if (!slot.valid) begin
      if (ring_out_valid) fail("ring frame out of an empty slot");
      return;
    end
    if (!ring_out_valid) begin
      if (!slot.may_drop && !slot.must_drop)
        fail($sformatf("ring frame %h lost", slot.data));
      ring_result(slot, 2'd0, 16'd0, 1'b1);
      return;
    end
    if (slot.must_drop) fail("ring frame passed during ring reset");

    if (status != FRAME_PENDING) begin
      if (ring_out_data !== slot.data)
        fail($sformatf("finished ring frame %h changed to %h", slot.data, ring_out_data));
      return;
    end
    if (hop != 0) begin
      expected = slot.data;
      expected[32:29] = hop - 4'd1;
      if (ring_out_data !== expected)
        fail($sformatf("forwarded ring frame %h left as %h", slot.data, ring_out_data));
      return;
    end

    if (ring_out_data[32:28] !== slot.data[32:28] || ring_out_data[25:16] !== slot.data[25:16])
      fail($sformatf("ring frame %h left as %h", slot.data, ring_out_data));
    if (slot.data[28]) begin
      if (ring_out_data[27:26] != FRAME_DONE && ring_out_data[27:26] != FRAME_REFUSED)
        fail($sformatf("ring write %h left with status %0d", slot.data, ring_out_data[27:26]));
      if (ring_out_data[15:0] !== slot.data[15:0])
        fail($sformatf("ring write %h changed its data", slot.data));
      // Writes to unused addresses are taken and ignored, busy channel or not
      if (!slot.command && ring_out_data[27:26] != FRAME_DONE)
        fail($sformatf("write to unused address %h left with status %0d",
                       slot.data[25:16], ring_out_data[27:26]));
    end else begin
      if (ring_out_data[27:26] != FRAME_DONE)
        fail($sformatf("ring read %h left with status %0d", slot.data, ring_out_data[27:26]));
      if (slot.data[25:16] == ADDR_STATUS && ring_out_data[15:6] !== '0)
        fail($sformatf("STATUS read returned %h", ring_out_data[15:0]));
      if (slot.data[25:16] != ADDR_STATUS && !slot.command) begin
        ring_unmapped_reads = ring_unmapped_reads + 1;
        if (ring_out_data[15:0] !== 16'd0)
          fail($sformatf("read of unused address %h returned %h",
                         slot.data[25:16], ring_out_data[15:0]));
      end
    end
    ring_result(slot, ring_out_data[27:26], ring_out_data[15:0], 1'b0);
  endtask

  // Frames in the pipe when the ring reset falls, and frames that enter
  // within the release synchronizer, may be dropped.
  always @(posedge ring_clk) begin
    ring_slot_t entering;
    entering = ring_driven;
    entering.valid = ring_in_valid;
    // The node is in reset from the third edge that sees ring_rst_n low.
    if (!ring_rst_n) begin
      ring_seen[0].may_drop = 1'b1;
      ring_seen[1].may_drop = 1'b1;
      if (ring_low_edges >= 2)
        entering.must_drop = 1'b1;
      else
        entering.may_drop = 1'b1;
      ring_reset_window = RING_WINDOW;
    end else if (ring_reset_window > 0) begin
      entering.may_drop = 1'b1;
      ring_reset_window = ring_reset_window - 1;
    end
    if (entering.valid && entering.command && entering.data[32:26] == 7'b0000_1_00
        && entering.data[25:16] == ADDR_SELECT)
      ready_allowed = 1'b1;
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_check_on) check_frame(ring_seen[1]);
    ring_seen[1] = ring_seen[0];
    ring_seen[0] = entering;
  end

  task automatic ring_send(input logic [32:0] data, output logic [7:0] tag);
    ring_command_t command;
    tag = ring_next_tag;
    ring_next_tag = ring_next_tag + 8'd1;
    ring_result_ready[tag] = 1'b0;
    command.data = data;
    command.tag = tag;
    ring_queue.push_back(command);
  endtask

  task automatic ring_wait(input logic [7:0] tag);
    int waited;
    waited = 0;
    while (!ring_result_ready[tag]) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 200) fail("ring command never came back");
    end
  endtask

  // A write is sent until it comes back done. A refused or lost frame is
  // sent again, unless the scenario has stopped its writer.
  bit ring_abort;

  task automatic ring_write(input logic [9:0] address, input logic [15:0] data);
    logic [7:0] tag;
    int tries;
    tries = 0;
    forever begin
      if (ring_abort) return;
      ring_send(frame(4'd0, 1'b1, FRAME_PENDING, address, data), tag);
      ring_wait(tag);
      if (!ring_result_lost[tag]) begin
        if (ring_result_status[tag] == FRAME_DONE) return;
        ring_refusals = ring_refusals + 1;
      end
      tries = tries + 1;
      if (tries > 20000)
        fail($sformatf("ring write to %h refused %0d times", address, tries));
    end
  endtask

  task automatic ring_write_once(input logic [9:0] address, input logic [15:0] data,
                                 output logic [1:0] status);
    logic [7:0] tag;
    ring_send(frame(4'd0, 1'b1, FRAME_PENDING, address, data), tag);
    ring_wait(tag);
    status = ring_result_lost[tag] ? FRAME_PENDING : ring_result_status[tag];
  endtask

  task automatic ring_read(input logic [9:0] address, output logic [15:0] data);
    logic [7:0] tag;
    forever begin
      ring_send(frame(4'd0, 1'b0, FRAME_PENDING, address, 16'($urandom)), tag);
      ring_wait(tag);
      if (!ring_result_lost[tag]) break;
    end
    data = ring_result_data[tag];
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  function automatic logic [9:0] price_address(input logic [9:0] address,
                                               input bit buffer);
    if (!buffer) return address;
    if (address < 10'h100) return address | 10'h100;
    return address | 10'h080;
  endfunction

  task automatic load_prices(input int set, input bit buffer);
    int count;
    int resets;
    logic [27:0] entry;
    do begin
      resets = ring_resets;
      count = int'(price_entry(set, 0));
      for (int i = 1; i <= count && !ring_abort; i++) begin
        entry = price_entry(set, i);
        ring_write(price_address(entry[25:16], buffer), entry[15:0]);
      end
    end while (resets != ring_resets && !ring_abort);
  endtask

  task automatic select(input bit buffer);
    ring_write(ADDR_SELECT, {15'd0, buffer});
  endtask

  task automatic read_status(output logic [5:0] status);
    logic [15:0] data;
    ring_read(ADDR_STATUS, data);
    status = data[5:0];
  endtask

  task automatic expect_status(input logic [5:0] mask, input logic [5:0] value,
                               input string when);
    logic [5:0] status;
    ring_idle(STATUS_WAIT);
    read_status(status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("STATUS %b, expected %b under mask %b (%s)",
                     status, value, mask, when));
  endtask

  // ------------------------------------------------------------------------
  // Candidate driver
  // ------------------------------------------------------------------------
  bit          drive_abort;
  bit          driving;
  bit          hold_release;
  int          mark_count;
  bit          block_open;
  int          accepted;
  int          accepted_slots;
  int          last_slots;
  int unsigned last_accept;
  int          phase_accepted;
  int unsigned phase_first;
  int unsigned traffic_cycles;
  real         first_accept_ns;
  real         last_accept_ns;

  function automatic int slots_of(input logic [135:0] data);
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < 4; lane++)
      if (data[29 * lane + 21 +: 8] != 0) lanes = lanes + 1;
    return lanes == 0 ? 1 : lanes;
  endfunction

  task automatic idle_inputs();
    cand_valid = 1'b0;
    cand_data = {$urandom, $urandom, $urandom, $urandom, 8'($urandom)};
  endtask

  // Every reserved bit is driven at random, because the parser ignores them.
  task automatic drive_phase(input int phase);
    logic [175:0] word;
    int wait_cycles;
    driving = 1'b1;
    for (int i = phase_cand_first[phase]; i < phase_cand_end[phase]; i++) begin
      word = cands[i];
      repeat (int'(word[143:136])) begin
        @(negedge clk);
        idle_inputs();
      end
      if ((word[159:152] & MARK_HOLD) != 0) begin
        @(negedge clk);
        idle_inputs();
        wait (hold_release || drive_abort);
        hold_release = 1'b0;
      end
      for (int copy = 0; copy <= int'(word[175:160]) && !drive_abort; copy++) begin
        @(negedge clk);
        cand_valid = 1'b1;
        cand_data = word[135:0];
        cand_data[135:125] = 11'($urandom);
        wait_cycles = 0;
        forever begin
          @(posedge clk);
          if (cand_ready || drive_abort) break;
          if (copy == 0 && (word[159:152] & MARK_EXACT) != 0)
            fail($sformatf("transfer %0d not taken in the cycle it was offered", i));
          wait_cycles = wait_cycles + 1;
          if (wait_cycles > 20000) fail($sformatf("transfer %0d never accepted", i));
        end
      end
      if (drive_abort) break;
      if ((word[159:152] & MARK_REPORT) != 0) mark_count = mark_count + 1;
    end
    @(negedge clk);
    idle_inputs();
    driving = 1'b0;
  endtask

  // The block state before this edge decides whether cand_ready may be high
  // under a power-down request.
  always @(posedge clk) begin
    if (core_check_on && pwr_req_edges > 4 && !block_open && cand_ready)
      fail("cand_ready high after a power-down request with no block open");
    if (cand_valid && cand_ready) begin
      if (phase_accepted == 0) begin
        phase_first = cycle;
        if (accepted == 0) first_accept_ns = $realtime;
      end else begin
        accepted_slots = accepted_slots + last_slots;
      end
      last_slots = slots_of(cand_data);
      last_accept = cycle;
      last_accept_ns = $realtime;
      accepted = accepted + 1;
      phase_accepted = phase_accepted + 1;
      block_open = !cand_data[124];
    end
  end

  task automatic clear_figure();
    accepted = 0;
    phase_accepted = 0;
    accepted_slots = 0;
    last_slots = 0;
    traffic_cycles = 0;
  endtask

  // The bench drains every phase before it offers the next, so the cycles
  // between phases are left out of the figure.
  task automatic close_figure_phase();
    if (phase_accepted > 0) traffic_cycles = traffic_cycles + (last_accept - phase_first);
    phase_accepted = 0;
  endtask

  // A second part of a run prints its figure under its own name, so the
  // cycles_per_slot of the run keep their meaning.
  task automatic print_figure(input string prefix = "");
    real value;
    if (accepted_slots == 0) fail("no transfers for the throughput figure");
    value = real'(traffic_cycles) / real'(accepted_slots);
    $display("FIGURE %scycles_per_slot %0.3f", prefix, value);
    if (prefix == "") begin
      $display("FIGURE traffic_start_ns %0.1f", first_accept_ns);
      $display("FIGURE traffic_end_ns %0.1f", last_accept_ns);
    end
    note($sformatf("%0d transfers, %0d slots in %0d cycles", accepted,
                   accepted_slots, traffic_cycles));
  endtask


  // ------------------------------------------------------------------------
  // Sequence checker
  // ------------------------------------------------------------------------
  int  seq_next;
  int  seq_mode;
  int  seq_burst;
  int  seqs_seen;

  always @(negedge clk) begin
    case (seq_mode)
      0: seq_ready <= 1'b1;
      2: seq_ready <= 1'b0;
      default: begin
        if (seq_burst > 0) begin
          seq_burst = seq_burst - 1;
          seq_ready <= 1'b0;
        end else if ($urandom_range(0, 199) == 0) begin
          seq_burst = $urandom_range(20, 80);
          seq_ready <= 1'b0;
        end else begin
          seq_ready <= ($urandom_range(0, 99) >= 30);
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (seq_valid && seq_ready && core_check_on) begin
      if (seq_next > seq_count)
        fail($sformatf("sequence %h beyond the expected stream", seq_data));
      else if (seq_data !== seqs[seq_next][47:0] && list_misses)
        miss($sformatf("sequence %0d of phase %0d is %h, expected %h",
                       seq_next, seq_phase(seq_next), seq_data, seqs[seq_next][47:0]));
      else if (seq_data !== seqs[seq_next][47:0])
        fail($sformatf("sequence %0d of phase %0d is %h, expected %h",
                       seq_next, seq_phase(seq_next), seq_data, seqs[seq_next][47:0]));
      seq_next = seq_next + 1;
      seqs_seen = seqs_seen + 1;
    end
  end

  task automatic wait_phase(input int phase, input int limit);
    int waited;
    waited = 0;
    while (seq_next < phase_seq_end[phase] || driving) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("phase %0d incomplete: %0d of %0d sequences", phase,
                       seq_next - phase_seq_first[phase],
                       phase_seq_end[phase] - phase_seq_first[phase]));
    end
  endtask

  // Sequences of an interrupted phase are a prefix of its expected stream.
  task automatic abandon_phase(input int phase);
    drive_abort = 1'b1;
    wait (!driving);
    drive_abort = 1'b0;
    hold_release = 1'b0;
    block_open = 1'b0;
    if (seq_next > phase_seq_end[phase]) fail("abandoned phase overran");
    note($sformatf("phase %0d abandoned after %0d sequences", phase,
                   seq_next - phase_seq_first[phase]));
    seq_next = phase_seq_end[phase];
  endtask

  // ------------------------------------------------------------------------
  // Reset and power checks
  // ------------------------------------------------------------------------

  // cand_ready stays low from the third edge that sees rst_n low, while
  // isolated, and until a SELECT has entered the ring since the last reset
  // or power-down.

  always @(posedge clk) begin
    if (core_check_on) begin
      if (cand_ready && rst_low_edges >= 3)
        fail("cand_ready high while the parser is in reset");
      if (cand_ready && price_check_on && !ready_allowed)
        fail("cand_ready high before prices were selected");
      if (pwr_ack && (cand_ready || seq_valid))
        fail("cand_ready or seq_valid high while isolated");
      if (pwr_ack && !pwr_ack_q && expect_drained && seq_next < phase_seq_end[current_phase])
        fail("pwr_ack rose before the open block left");
    end
    if ((!rst_n && rst_low_edges >= 2) || (pwr_ack && !pwr_ack_q)) ready_allowed = 1'b0;
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (!pwr_ack && pwr_ack_q) pwr_ack_fell = cycle;
    pwr_req_edges = pwr_req ? pwr_req_edges + 1 : 0;
    pwr_ack_q = pwr_ack;
  end

  // The sequence port register holds its word under backpressure.
  assert property (@(posedge clk) disable iff (!core_check_on || !rst_n)
                   seq_valid && !seq_ready |=> seq_valid && $stable(seq_data))
    else fail("seq_data not held under backpressure");

  // The candidate port is empty while the parser is powered down.
  assert property (@(posedge clk) disable iff (!core_check_on)
                   pwr_ack |-> !cand_ready)
    else fail("cand_ready high with pwr_ack");

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    block_open = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    power_up_from = cycle;
  endtask

  task automatic power_request(input bit level);
    @(negedge clk);
    pwr_req = level;
    power_up_from = cycle;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_resets = ring_resets + 1;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(4);
      ring_reset(4);
    join
  endtask

  // pwr_ack falls 18 cycles after the parser reset is released, plus the
  // synchronizer, and never earlier.
  task automatic wait_power_up(input int low, input int high);
    while (pwr_ack || pwr_ack_fell < power_up_from) begin
      @(posedge clk);
      if (cycle - power_up_from > high)
        fail($sformatf("pwr_ack still high %0d cycles after power-up began", high));
    end
    if (pwr_ack_fell - power_up_from < low)
      fail($sformatf("pwr_ack fell after only %0d cycles", pwr_ack_fell - power_up_from));
  endtask

  task automatic wait_power_down(input int limit);
    int waited;
    waited = 0;
    while (!pwr_ack) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) fail("pwr_ack never rose after the power-down request");
    end
  endtask

  // ------------------------------------------------------------------------
  // Start of every run
  // ------------------------------------------------------------------------
  task automatic start_run(input bit request);
    pwr_req = request;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    bus_check_on = 1'b1;
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        power_up_from = cycle;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    core_check_on = 1'b1;
    repeat (RING_WINDOW) @(posedge ring_clk);
    ring_check_on = 1'b1;
    if (!request) wait_power_up(18, 60);
  endtask

  task automatic load_and_select(input int set, input bit buffer);
    load_prices(set, buffer);
    select(buffer);
  endtask

  task automatic run_phase(input int phase, input int limit);
    current_phase = phase;
    if (seq_next != phase_seq_first[phase])
      fail($sformatf("phase %0d starts at sequence %0d, expected %0d", phase,
                     seq_next, phase_seq_first[phase]));
    fork
      drive_phase(phase);
    join_none
    #1;
    wait_phase(phase, limit);
  endtask

  task automatic finish_run();
    if (seq_next != seq_count + 1)
      fail($sformatf("%0d of %0d sequences seen", seq_next - 1, seq_count));
    note($sformatf("%0d sequences checked, %0d ring writes refused, %0d unused reads",
                   seqs_seen, ring_refusals, ring_unmapped_reads));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------
  localparam logic [5:0] ALL_BITS = 6'b111111;

  task automatic traffic(input string prefix, input int ready_mode,
                         input bit filler, input bit bad_lanes);
    load_and_select(SET_A, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "prices loaded");
    ring_filler = filler;
    seq_mode = ready_mode;
    clear_figure();
    for (int phase = 1; phase < MAX_PHASES; phase++) begin
      if (phase_cand_end[phase] == 0) continue;
      run_phase(phase, 200000);
      close_figure_phase();
    end
    print_figure(prefix);
    seq_mode = 0;
    expect_status(ALL_BITS, {1'b0, bad_lanes, 4'b0011}, "after traffic");
    if (seq_next != seq_count + 1)
      fail($sformatf("%0d of %0d sequences seen", seq_next - 1, seq_count));
  endtask

  // +then=RUN appends the traffic of a second case set after a parser
  // reset, so its stimulus starts from an empty store as in a run of its own.
  task automatic run_throughput(input int ready_mode, input bit filler,
                                input bit bad_lanes);
    start_run(1'b0);
    traffic("", ready_mode, filler, bad_lanes);
    if (then_test != "") begin
      core_reset(4);
      wait_power_up(18, 60);
      expect_status(ALL_BITS, 6'b000000, "after the parser reset");
      test = then_test;
      load_cases();
      seq_next = 1;
      mark_count = 0;
      note($sformatf("second part %s", test));
      traffic({test, "_"}, ready_mode, filler, bad_lanes);
    end
    finish_run();
  endtask

  // Set F writes literal prices alone, so phases 2 and 4 run on the code
  // prices of a parser reset, in buffer 0 and then in buffer 1. Phases 2
  // and 3 take about 135,000 cycles each, and phase 4 about 70,000.
  task automatic run_literals();
    start_run(1'b0);
    load_and_select(SET_A, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "prices loaded");
    ring_filler = 1'b1;
    seq_mode = 1;
    run_phase(1, 100000);

    load_and_select(SET_F, 1'b0);
    expect_status(ALL_BITS, 6'b000001, "literal prices alone in buffer 0");
    run_phase(2, 200000);
    load_and_select(SET_G, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "set G in buffer 1");
    run_phase(3, 200000);

    core_reset(4);
    wait_power_up(18, 60);
    expect_status(ALL_BITS, 6'b000000, "after the parser reset");
    load_and_select(SET_F, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "literal prices alone in buffer 1");
    run_phase(4, 200000);
    seq_mode = 0;
    expect_status(ALL_BITS, 6'b000011, "after the long runs");
    finish_run();
  endtask

  task automatic run_blocks();
    start_run(1'b0);
    load_and_select(SET_A, 1'b1);
    ring_filler = 1'b1;
    seq_mode = 1;
    run_phase(1, 100000);
    expect_status(ALL_BITS, 6'b000011, "after well-formed blocks");
    run_phase(2, 100000);
    expect_status(ALL_BITS, 6'b010011, "after malformed lanes");
    ring_write(ADDR_CLEAR, 16'h0001);
    expect_status(ALL_BITS, 6'b000011, "after CLEAR");
    finish_run();
  endtask

  // The discarded write makes byte 0x00 free in buffer 1, which would change
  // the parse of phases 1 and 3.
  task automatic run_registers();
    logic [1:0] status;
    start_run(1'b0);
    load_and_select(SET_A, 1'b1);
    ring_filler = 1'b1;
    seq_mode = 1;
    current_phase = 1;
    fork
      drive_phase(1);
    join_none

    load_prices(SET_B, 1'b0);
    ring_write(10'h100, 16'h0000);
    expect_status(ALL_BITS, 6'b100011, "write to the active buffer");
    ring_write(ADDR_SELECT, 16'h0000);
    expect_status(ALL_BITS, 6'b100111, "SELECT held by the open block");
    ring_write_once(price_address(10'h200, 1'b1), prices_a[1 + 12][15:0], status);
    if (status != FRAME_REFUSED)
      fail("write accepted while the SELECT was held");
    ring_write_once(10'h3A5, 16'h0001, status);
    if (status != FRAME_DONE)
      fail("write to an unused address refused while the SELECT was held");
    ring_write_once(10'h2F0, 16'h0FFF, status);
    if (status != FRAME_DONE)
      fail("write to an unused address refused while the SELECT was held");
    hold_release = 1'b1;
    wait_phase(1, 100000);
    expect_status(ALL_BITS, 6'b100001, "SELECT carried out at the block end");

    run_phase(2, 100000);
    select(1'b1);
    expect_status(ALL_BITS, 6'b100011, "SELECT with no block open");
    run_phase(3, 100000);
    ring_write(ADDR_CLEAR, 16'h0002);
    expect_status(ALL_BITS, 6'b000011, "after CLEAR");
    select(1'b1);
    expect_status(ALL_BITS, 6'b000011, "SELECT of the active buffer");
    run_phase(4, 100000);
    finish_run();
  endtask

  task automatic run_reset();
    logic [27:0] entry;
    start_run(1'b0);
    load_and_select(SET_A, 1'b1);
    ring_filler = 1'b1;
    seq_mode = 1;

    // core reset in mid-traffic
    current_phase = 1;
    fork
      drive_phase(1);
    join_none
    wait (mark_count == 1);
    repeat (40) @(negedge clk);
    core_reset(4);
    abandon_phase(1);
    entry = prices_a[1];
    fork
      ring_write(price_address(entry[25:16], 1'b1), entry[15:0]);
      begin
        current_phase = 2;
        drive_phase(2);
      end
      begin
        wait_power_up(18, 60);
        expect_status(ALL_BITS, 6'b000000, "after the core reset");
        load_and_select(SET_A, 1'b1);
      end
    join_any
    wait_phase(2, 100000);

    // ring reset in mid-traffic, during a price load
    current_phase = 3;
    fork
      drive_phase(3);
    join_none
    fork
      load_and_select(SET_B, 1'b0);
      begin
        wait (mark_count == 2);
        ring_filler_percent = 100;
        ring_reset(4);
        ring_idle(20);
        ring_filler_percent = 60;
      end
    join
    hold_release = 1'b1;
    wait_phase(3, 100000);
    expect_status(ALL_BITS, 6'b000001, "after the ring reset");

    // both resets at their minimum length
    both_resets();
    wait_power_up(18, 60);
    expect_status(ALL_BITS, 6'b000000, "after both resets");
    load_and_select(SET_A, 1'b1);
    run_phase(4, 100000);

    // core reset with sequences held in the parser, which the clamps must
    // keep from the port until power-up
    current_phase = 5;
    seq_mode = 2;
    fork
      drive_phase(5);
    join_none
    wait (mark_count == 3);
    repeat (40) @(negedge clk);
    core_reset(4);
    abandon_phase(5);
    seq_mode = 1;
    wait_power_up(18, 60);
    finish_run();
  endtask

  // Bursts of SELECT frames, one a ring cycle, with the core clock four
  // times slower than the ring clock. A write taken before the acknowledge
  // of the previous one has fallen can reach the core while it still sees
  // the old request high, and is then lost although it came back done.
  localparam int BURST = 40;

  task automatic select_bursts(input int bursts);
    logic [7:0] tags [BURST];
    logic [5:0] status;
    bit         active;
    real        saved_low;
    real        saved_high;
    saved_low = clk_low_ns;
    saved_high = clk_high_ns;
    @(negedge clk);
    clk_low_ns = 20.0;
    clk_high_ns = 20.0;
    for (int burst = 0; burst < bursts; burst++) begin
      ring_idle($urandom_range(1, 7));
      read_status(status);
      active = status[ST_ACTIVE];
      for (int i = 0; i < BURST; i++)
        ring_send(frame(4'd0, 1'b1, FRAME_PENDING, ADDR_SELECT,
                        {15'd0, 1'((i + burst) % 2)}), tags[i]);
      for (int i = 0; i < BURST; i++) begin
        ring_wait(tags[i]);
        if (!ring_result_lost[tags[i]] && ring_result_status[tags[i]] == FRAME_DONE)
          active = 1'((i + burst) % 2);
      end
      ring_idle(100);
      read_status(status);
      if (status[ST_PENDING] || status[ST_ACTIVE] != active)
        fail($sformatf("STATUS %b after SELECT burst %0d, last SELECT done was of buffer %0d",
                       status, burst, active));
    end
    @(negedge clk);
    clk_low_ns = saved_low;
    clk_high_ns = saved_high;
  endtask

  // A command is followed by a reset at every offset over its handshake.
  task automatic run_sweep();
    logic [7:0] tag;
    logic [27:0] entry;
    start_run(1'b0);
    ring_filler = 1'b0;
    price_check_on = 1'b0;
    entry = prices_a[13];

    for (int offset = 0; offset < 96; offset += 2) begin
      ring_idle(2);
      case (offset % 6)
        0:       ring_send(frame(4'd0, 1'b1, FRAME_PENDING, ADDR_SELECT, 16'h0001), tag);
        2:       ring_send(frame(4'd0, 1'b1, FRAME_PENDING,
                                 price_address(entry[25:16], 1'b1), entry[15:0]), tag);
        default: ring_send(frame(4'd0, 1'b1, FRAME_PENDING, ADDR_CLEAR, 16'h0003), tag);
      endcase
      wait (ring_in_valid && ring_driven.command && ring_driven.tag == tag);
      repeat (offset) @(negedge clk);
      core_reset(4);
      ring_wait(tag);
      wait_power_up(18, 60);
      select(1'b1);
      expect_status(6'b001111, 6'b000011, $sformatf("core reset at %0d", offset));
    end

    for (int offset = 0; offset < 10; offset++) begin
      ring_idle(2);
      ring_send(frame(4'd0, 1'b1, FRAME_PENDING, ADDR_SELECT, 16'h0001), tag);
      wait (ring_in_valid && ring_driven.command && ring_driven.tag == tag);
      repeat (offset) @(negedge ring_clk);
      ring_reset(4);
      ring_wait(tag);
      select(1'b1);
      expect_status(6'b001111, 6'b000011, $sformatf("ring reset at %0d", offset));
    end

    // A write that follows a done write at every ring offset is either
    // refused or carried out, never lost.
    for (int offset = 0; offset < 8; offset++) begin
      select(1'b0);
      ring_idle(offset);
      select(1'b1);
      expect_status(6'b000110, 6'b000010, $sformatf("SELECT %0d cycles after a SELECT", offset));
    end
    select_bursts(12);

    // The bursts leave either buffer active, and writes to the active
    // buffer are discarded, so buffer 1 is made active before set A is
    // loaded into buffer 0.
    select(1'b1);
    load_and_select(SET_A, 1'b0);
    price_check_on = 1'b1;
    ring_filler = 1'b1;
    run_phase(1, 100000);
    finish_run();
  endtask

  task automatic run_power();
    logic [1:0] status;
    logic [27:0] entry;
    start_run(1'b0);
    ring_filler = 1'b1;

    // transfers offered before prices, then power down from idle
    current_phase = 1;
    fork
      drive_phase(1);
    join_none
    repeat (100) @(posedge clk);
    power_request(1'b1);
    wait_power_down(200);
    expect_status(ALL_BITS, 6'b001000, "off");

    // core reset while off stays off
    core_reset(4);
    repeat (200) begin
      @(posedge clk);
      if (!pwr_ack) fail("parser powered up after rst_n with pwr_req high");
    end

    // one write is held while off
    entry = prices_a[1];
    ring_write(price_address(entry[25:16], 1'b1), entry[15:0]);
    expect_status(ALL_BITS, 6'b001100, "write held while off");
    ring_write_once(price_address(entry[25:16], 1'b1), entry[15:0], status);
    if (status != FRAME_REFUSED) fail("second write taken while off");

    power_request(1'b0);
    wait_power_up(18, 60);
    expect_status(6'b001100, 6'b000000, "held write carried out");
    load_and_select(SET_A, 1'b1);
    wait_phase(1, 100000);

    // power-down request in mid-block, with ring writes in flight
    seq_mode = 1;
    current_phase = 2;
    fork
      drive_phase(2);
    join_none
    fork
      load_prices(SET_B, 1'b0);
      begin
        wait (mark_count == 1);
        power_request(1'b1);
        expect_drained = 1'b1;
        wait_phase(2, 100000);
        wait_power_down(5000);
        ring_abort = 1'b1;
      end
    join
    ring_abort = 1'b0;
    expect_drained = 1'b0;
    seq_mode = 0;
    ring_idle(4);

    power_request(1'b0);
    wait_power_up(18, 60);
    load_and_select(SET_A, 1'b1);
    run_phase(3, 100000);
    finish_run();
  endtask

  // Code prices decide the parse of every phase. Phase 0 runs on set H, in
  // which only the offset values decide, and lists each of its blocks that
  // fails. Phase 2 shows discarded LLT writes to the active buffer, and
  // phase 3 runs on buffer 0 after a SELECT and a CLEAR, whose payloads must
  // not reach the code tables. Phases 4 and 5 run with the two sets swapped
  // between the buffers.
  task automatic run_prices();
    start_run(1'b0);
    load_and_select(SET_H, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "set H in buffer 1");
    list_misses = 1'b1;
    run_phase(0, 2000);
    list_misses = 1'b0;

    // Buffer 0 is made active first, since set C goes to buffer 1
    select(1'b0);
    load_and_select(SET_C, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "prices loaded");
    ring_filler = 1'b1;
    run_phase(1, 400000);

    load_prices(SET_E, 1'b1);
    expect_status(ALL_BITS, 6'b100011, "LLT write to the active buffer");
    seq_mode = 1;
    run_phase(2, 100000);
    ring_write(ADDR_CLEAR, 16'h0002);
    expect_status(ALL_BITS, 6'b000011, "after CLEAR");

    load_and_select(SET_D, 1'b0);
    ring_write(ADDR_CLEAR, 16'h0003);
    expect_status(ALL_BITS, 6'b000001, "buffer 0 selected");
    run_phase(3, 100000);
    seq_mode = 0;
    expect_status(ALL_BITS, 6'b000001, "after traffic on buffer 0");

    load_and_select(SET_D, 1'b1);
    expect_status(ALL_BITS, 6'b000011, "set D in buffer 1");
    run_phase(4, 100000);
    load_and_select(SET_C, 1'b0);
    expect_status(ALL_BITS, 6'b000001, "set C in buffer 0");
    run_phase(5, 100000);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------
  initial begin
    failures = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pwr_req = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    bus_in = '0;
    bus_invert = 1'b0;
    bus_check_on = 1'b0;
    bus_edges = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_driven = '0;
    ring_seen[0] = '0;
    ring_seen[1] = '0;
    ring_check_on = 1'b0;
    ring_filler = 1'b0;
    ring_filler_percent = 60;
    ring_reset_window = 0;
    ring_resets = 0;
    ring_refusals = 0;
    ring_unmapped_reads = 0;
    ring_next_tag = 8'd0;
    ring_abort = 1'b0;
    for (int i = 0; i < 256; i++) begin
      ring_result_ready[i] = 1'b0;
      ring_result_lost[i] = 1'b0;
    end
    ready_allowed = 1'b0;
    price_check_on = 1'b1;
    list_misses = 1'b0;
    drive_abort = 1'b0;
    driving = 1'b0;
    hold_release = 1'b0;
    mark_count = 0;
    block_open = 1'b0;
    accepted = 0;
    accepted_slots = 0;
    last_slots = 0;
    last_accept = 0;
    phase_accepted = 0;
    phase_first = 0;
    traffic_cycles = 0;
    seq_next = 1;
    seq_mode = 0;
    seq_burst = 0;
    seqs_seen = 0;
    seq_ready = 1'b1;
    core_check_on = 1'b0;
    pwr_req_edges = 0;
    power_up_from = 0;
    pwr_ack_fell = 0;
    pwr_ack_q = 1'b0;
    current_phase = 0;
    expect_drained = 1'b0;
    first_accept_ns = 0.0;
    last_accept_ns = 0.0;
    idle_inputs();

    period_ns = 0.909;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("then=%s", then_test)) then_test = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    watchdog_ns = 500000.0;
    note($sformatf("run %s, clk period %0.3f ns", test, period_ns));
    load_cases();

    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
      end
    join_none

    if (then_test != "" && !(test inside {"lanes", "residue", "mixed", "adversarial", "alloc"}))
      fail($sformatf("+then= is not taken by test %s", test));

    case (test)
      "workload": begin
        bus_invert = 1'b1;
        run_throughput(0, 1'b0, 1'b0);
      end
      "lanes", "residue", "mixed", "adversarial", "alloc":
        run_throughput(0, 1'b1, 1'b0);
      "literals":  run_literals();
      "prices":    run_prices();
      "blocks":    run_blocks();
      "registers": run_registers();
      "reset":     run_reset();
      "sweep":     run_sweep();
      "power":     run_power();
      default:     fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
