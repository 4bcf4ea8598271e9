// ==========================================================================
// opp_arrival_store.sv
// Arrival banks, location table, near window, forwarding
// ==========================================================================

module opp_arrival_store
  import opp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // source position
  input  logic [7:0] src_pos,

  // stage I target, looked up a cycle ahead, the segment end if clamped
  input  logic [7:0] i_lane,
  input  logic [7:0] i_end,
  input  logic       i_clamp,
  input  logic       i_lane_ok,
  input  logic       i_ending,

  // stage S0 and its stalls
  input  logic       s0_valid,
  input  logic       s0_final,
  input  logic       s0_lane,
  input  logic       s0_near,
  input  logic [7:0] s0_target,
  input  logic       at_end,
  input  logic       other_busy,
  output logic       s0_go,
  output logic       advance,
  output logic       flush,

  // window list of src_pos + 1 for the literal merge
  output list_t      next_list,

  // stage S1
  output list_t      s1_stored,
  input  list_t      s1_merged,

  output logic       busy
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  logic [255:0] tab_touched;
  logic [7:0]   tab_loc [256];

  logic [63:0]  free_map   [4];
  logic [6:0]   free_count [4];

  logic [1:0]   slot_state [4];
  list_t        slot_list  [4];
  logic [7:0]   slot_loc   [4];

  logic         s0_same_s1;
  logic         s0_same_s2;

  logic         s1_valid;
  logic [7:0]   s1_target;
  logic         s1_near;
  list_t        s1_held;
  logic [3:0]   s1_bank;
  logic         s1_old_touched;
  logic [7:0]   s1_old_loc;

  logic         s2_valid;
  logic [7:0]   s2_target;
  logic         s2_near;
  list_t        s2_list;
  logic         s2_close;
  logic         s2_at_five;
  logic         s2_old_touched;
  logic [7:0]   s2_old_loc;

  // copies of the one-hot slot of src_pos + 1: one per record, then one
  // for the ready flag and one for the fill order
  localparam int PICK_READY = K;
  localparam int PICK_ORDER = K + 1;

  logic [7:0]   pos_ahead [1:6];
  logic [3:0]   next_pick [K + 2];

  logic [1:0]   cap_valid;
  logic [1:0]   cap_slot  [2];
  logic [7:0]   cap_pos   [2];
  logic [7:0]   cap_loc   [2];

  logic [255:0] bank_rdata [8];
  list_t        group_list [4];

  // The even bank of a group holds arrivals 0 and 1, the odd bank arrival 2
  // in its low half.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_list[g][0] = bank_rdata[2 * g][115:0];
      group_list[g][1] = bank_rdata[2 * g][243:128];
      group_list[g][2] = bank_rdata[2 * g + 1][115:0];
    end
  end

  // ------------------------------------------------------------------------
  // S0 stalls and the window step
  // ------------------------------------------------------------------------
  // These are formed here, next to the logic they drive, so synthesis sees
  // how late they arrive.
  logic next_ready;
  logic norow_stall;
  logic early_stall;
  logic s0_accept;
  logic s0_ending;

  assign s0_ending   = s0_valid & s0_final;
  assign early_stall = s0_valid & ((s0_final & !next_ready) | (at_end & other_busy));
  assign s0_go       = s0_valid & !early_stall & !norow_stall;
  assign s0_accept   = !s0_valid | s0_go;
  assign advance     = s0_go & s0_final;
  assign flush       = advance & at_end;

  // ------------------------------------------------------------------------
  // S0 lookup and source decode
  // ------------------------------------------------------------------------
  logic       look_touched;
  logic [7:0] look_loc;
  logic [1:0] look_state;
  logic       hit_s1;
  logic       hit_s2;
  logic       use_slot;
  logic       use_bank;
  logic       lane_read;
  logic       read_req;
  logic       read_go;

  // Source of the stored list in S1, in order: the merge result of this
  // cycle's S1 lane, the list written back by this cycle's S2 lane, the
  // window slot, the bank row, or an empty list.
  assign look_state = slot_state[s0_target[1:0]];
  assign hit_s1     = s1_valid & s0_same_s1;
  assign hit_s2     = s2_valid & s0_same_s2;
  assign use_slot   = !hit_s1 & !hit_s2 & s0_near &
                      ((look_state == SLOT_FILLED) | (look_state == SLOT_FILLING));
  assign use_bank   = !hit_s1 & !hit_s2 &
                      (s0_near ? (look_state == SLOT_PENDING) : look_touched);
  assign lane_read  = s0_lane & use_bank;
  assign read_req   = lane_read & !early_stall;

  // ------------------------------------------------------------------------
  // S2 placement
  // ------------------------------------------------------------------------
  // A far lane whose target has come into the window by now goes to its
  // slot. A target that enters the window in this very cycle is written to
  // the bank as well, because the advance is known too late for the bank
  // enable, but its row is not taken. The distance to the source is
  // compared on the way into S2.
  logic       s2_far;
  logic       s2_to_slot;
  logic       s2_enters;
  logic       wb_need;
  logic [1:0] wb_group;
  logic [5:0] wb_row;
  logic       result_touched;
  logic [7:0] result_loc;

  assign s2_far         = s2_valid & !s2_near;
  assign s2_to_slot     = s2_far & s2_close;
  assign s2_enters      = s2_far & s2_at_five & advance;
  assign wb_need        = s2_far & !s2_close;
  assign result_touched = wb_need & !s2_enters;
  assign result_loc     = {wb_group, wb_row};

  // ------------------------------------------------------------------------
  // Window fills
  // ------------------------------------------------------------------------
  logic [7:0] enter_pos;
  logic [1:0] enter_slot;
  logic       enter_touched;
  logic [7:0] enter_loc;

  assign enter_pos  = pos_ahead[5];
  assign enter_slot = enter_pos[1:0];

  // Candidates in order of need: the pending slots from src_pos + 1 on, then
  // the position that enters the window when the source steps in this cycle.
  // That last read is dropped at capture if the step does not happen. The
  // choice uses registers only, and a fill that meets the group of the S0
  // read gives way afterwards. The step candidate is offered in every cycle
  // of a final lane, stall or not, so the stall stays out of the choice. In
  // a stall it can only be a read that no capture takes, because it comes
  // last in the order.
  logic [1:0] order_slot  [5];
  logic [7:0] order_pos   [5];
  logic [7:0] order_loc   [5];
  logic [4:0] order_busy;
  logic       step_ready;
  logic [4:0] eligible;
  logic [4:0] fill1_pick;
  logic [4:0] fill2_pick;
  logic [3:0] fill1_group;
  logic [3:0] fill2_group;
  logic [5:0] fill_row [4];
  logic [7:0] fill1_pos;
  logic [7:0] fill1_loc;
  logic [7:0] fill2_pos;
  logic [7:0] fill2_loc;
  logic [1:0] fill1_slot;
  logic [1:0] fill2_slot;
  logic       prefetch_go;

  // The slots in order are picked with the one-hot copy of the slot of
  // src_pos + 1, which is faster than decoding the position.
  logic [3:0] order_pick [4];
  logic [3:0] order_pending;

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      order_pos[n]  = pos_ahead[n + 1];
      order_slot[n] = order_pos[n][1:0];
    end
    order_loc[4] = enter_loc;
    for (int n = 0; n < 4; n++) begin
      order_loc[n]     = '0;
      order_pending[n] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        order_pick[n][k] = next_pick[PICK_ORDER][(k - n) & 3];
        order_loc[n]     = order_loc[n] | (slot_loc[k] & {8{order_pick[n][k]}});
        order_pending[n] = order_pending[n] | (order_pick[n][k] & (slot_state[k] == SLOT_PENDING));
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      if (n == 4)
        eligible[n] = step_ready;
      else
        eligible[n] = order_pending[n];
      eligible[n] = eligible[n] & !order_busy[n];
    end

    // first fill, and the second fill worked out for every first choice
    fill1_pick = '0;
    fill2_pick = '0;
    for (int n = 0; n < 5; n++) begin
      fill1_pick[n] = eligible[n];
      for (int m = 0; m < n; m++)
        fill1_pick[n] = fill1_pick[n] & !eligible[m];
    end
    for (int a = 0; a < 5; a++) begin
      for (int n = 0; n < 5; n++) begin
        logic take;
        take = fill1_pick[a] & eligible[n] & (order_loc[n][7:6] != order_loc[a][7:6]);
        for (int m = 0; m < n; m++)
          take = take & !(eligible[m] & (order_loc[m][7:6] != order_loc[a][7:6]));
        fill2_pick[n] = fill2_pick[n] | take;
      end
    end
    fill1_group = '0;
    fill2_group = '0;
    fill1_pos   = '0;
    fill1_loc   = '0;
    fill1_slot  = '0;
    fill2_pos   = '0;
    fill2_loc   = '0;
    fill2_slot  = '0;
    for (int n = 0; n < 5; n++) begin
      for (int g = 0; g < 4; g++) begin
        fill1_group[g] = fill1_group[g] | (fill1_pick[n] & (order_loc[n][7:6] == 2'(g)));
        fill2_group[g] = fill2_group[g] | (fill2_pick[n] & (order_loc[n][7:6] == 2'(g)));
      end
      fill1_pos  = fill1_pos  | (order_pos[n]  & {8{fill1_pick[n]}});
      fill1_loc  = fill1_loc  | (order_loc[n]  & {8{fill1_pick[n]}});
      fill1_slot = fill1_slot | (order_slot[n] & {2{fill1_pick[n]}});
      fill2_pos  = fill2_pos  | (order_pos[n]  & {8{fill2_pick[n]}});
      fill2_loc  = fill2_loc  | (order_loc[n]  & {8{fill2_pick[n]}});
      fill2_slot = fill2_slot | (order_slot[n] & {2{fill2_pick[n]}});
    end
  end

  // Either fill of a group is the first candidate of that group, so the
  // bank address needs only the row of that candidate, whichever fill it is.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic seen;
      seen        = 1'b0;
      fill_row[g] = '0;
      for (int n = 0; n < 5; n++) begin
        if (eligible[n] & (order_loc[n][7:6] == 2'(g)) & !seen) begin
          seen        = 1'b1;
          fill_row[g] = order_loc[n][5:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Write-back group
  // ------------------------------------------------------------------------
  logic [3:0] available;
  logic [3:0] mask_s0;
  logic [3:0] mask_fill1;
  logic [3:0] mask_fill2;
  logic       fill1_go;
  logic       fill2_go;
  logic [3:0] read_mask;
  logic [3:0] beats [4];
  logic [3:0] wb_select;
  logic [5:0] lowest_free [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      mask_s0[g]   = read_req & (look_loc[7:6] == 2'(g));
      for (int h = 0; h < 4; h++) begin
        if (h == g)
          beats[g][h] = 1'b1;
        else if (h > g)
          beats[g][h] = (free_count[g] >= free_count[h]);
        else
          beats[g][h] = (free_count[g] > free_count[h]);
      end
    end
  end

  // Fills give way first, then the lane in S0, so a write-back always has a
  // row in a group that no read uses. The outcome is worked out for every
  // group the S0 read may take, and picked once that group is known.
  logic [4:0] plan_fill1;
  logic [4:0] plan_fill2;
  logic [3:0] plan_fill1_mask [5];
  logic [3:0] plan_fill2_mask [5];
  logic [3:0] plan_select     [5];
  logic [4:0] plan_pick;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [3:0] taken;
      logic [3:0] first_mask;
      logic [3:0] second_mask;
      logic [3:0] free_groups;

      taken       = (r < 4) ? 4'(1 << r) : 4'd0;
      first_mask  = '0;
      second_mask = '0;
      for (int g = 0; g < 4; g++) begin
        first_mask[g]  = fill1_group[g] & !taken[g];
        second_mask[g] = fill2_group[g] & !taken[g];
      end

      if (wb_need) begin
        if ((available & ~(taken | first_mask | second_mask)) == '0)
          second_mask = '0;
        if ((available & ~(taken | first_mask)) == '0)
          first_mask = '0;
        if ((available & ~taken) == '0) begin
          taken         = '0;
          first_mask    = '0;
          second_mask   = '0;
        end
      end

      plan_fill1_mask[r] = first_mask;
      plan_fill2_mask[r] = second_mask;
      plan_fill1[r]      = (first_mask != '0);
      plan_fill2[r]      = (second_mask != '0);

      free_groups = available & ~(taken | first_mask | second_mask);
      for (int g = 0; g < 4; g++) begin
        plan_select[r][g] = free_groups[g];
        for (int h = 0; h < 4; h++)
          plan_select[r][g] = plan_select[r][g] & (!free_groups[h] | beats[g][h]);
      end
    end
  end

  assign plan_pick = {!read_req, mask_s0};

  // The stall needs no fill decision, because fills always give way. It is
  // taken whenever a write-back meets fewer than two groups with free rows,
  // whatever S0 reads, so it comes from registers alone. That is a superset
  // of the cases where the S0 read leaves no group, and the segment clamp
  // keeps it from happening in practice. wb_due is a copy of wb_need with
  // its own flop, so the stall does not wait for the wide fanout of s2_valid.
  logic few_groups;
  logic wb_due;

  assign few_groups  = (available == 4'b0000) | (available == 4'b0001) | (available == 4'b0010) |
                       (available == 4'b0100) | (available == 4'b1000);
  assign norow_stall = wb_due & few_groups;

  always_comb begin
    fill1_go    = 1'b0;
    fill2_go    = 1'b0;
    mask_fill1  = '0;
    mask_fill2  = '0;
    wb_select   = '0;
    for (int r = 0; r < 5; r++) begin
      if (plan_pick[r]) begin
        fill1_go    = fill1_go | plan_fill1[r];
        fill2_go    = fill2_go | plan_fill2[r];
        mask_fill1  = mask_fill1 | plan_fill1_mask[r];
        mask_fill2  = mask_fill2 | plan_fill2_mask[r];
        wb_select   = wb_select | plan_select[r];
      end
    end
  end

  assign read_go     = read_req & !norow_stall;
  assign prefetch_go = (fill1_go & fill1_pick[4]) | (fill2_go & fill2_pick[4]);
  assign read_mask   = (read_go ? mask_s0 : 4'd0) | mask_fill1 | mask_fill2;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      lowest_free[g] = '0;
      for (int r = 63; r >= 0; r--) begin
        if (free_map[g][r])
          lowest_free[g] = 6'(r);
      end
    end
    wb_group = '0;
    wb_row   = '0;
    for (int g = 0; g < 4; g++) begin
      if (wb_select[g]) begin
        wb_group = 2'(g);
        wb_row   = lowest_free[g];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------
  logic [3:0]   group_ce;
  logic [3:0]   group_we;
  logic [5:0]   group_addr [4];
  logic [255:0] wdata_even;
  logic [255:0] wdata_odd;

  assign wdata_even = {12'd0, s2_list[1], 12'd0, s2_list[0]};
  assign wdata_odd  = {140'd0, s2_list[2]};

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_we[g] = wb_need & wb_select[g];
      group_ce[g] = group_we[g] | read_mask[g];
      if (read_go & mask_s0[g])
        group_addr[g] = look_loc[5:0];
      else if (mask_fill1[g] | mask_fill2[g])
        group_addr[g] = fill_row[g];
      else
        group_addr[g] = lowest_free[g];
    end
  end

  opp_sram_64x256 u_bank0 (
    .clk   (clk),
    .ce    (group_ce[0]),
    .we    (group_we[0]),
    .addr  (group_addr[0]),
    .wdata (wdata_even),
    .rdata (bank_rdata[0])
  );

  opp_sram_64x256 u_bank1 (
    .clk   (clk),
    .ce    (group_ce[0]),
    .we    (group_we[0]),
    .addr  (group_addr[0]),
    .wdata (wdata_odd),
    .rdata (bank_rdata[1])
  );

  opp_sram_64x256 u_bank2 (
    .clk   (clk),
    .ce    (group_ce[1]),
    .we    (group_we[1]),
    .addr  (group_addr[1]),
    .wdata (wdata_even),
    .rdata (bank_rdata[2])
  );

  opp_sram_64x256 u_bank3 (
    .clk   (clk),
    .ce    (group_ce[1]),
    .we    (group_we[1]),
    .addr  (group_addr[1]),
    .wdata (wdata_odd),
    .rdata (bank_rdata[3])
  );

  opp_sram_64x256 u_bank4 (
    .clk   (clk),
    .ce    (group_ce[2]),
    .we    (group_we[2]),
    .addr  (group_addr[2]),
    .wdata (wdata_even),
    .rdata (bank_rdata[4])
  );

  opp_sram_64x256 u_bank5 (
    .clk   (clk),
    .ce    (group_ce[2]),
    .we    (group_we[2]),
    .addr  (group_addr[2]),
    .wdata (wdata_odd),
    .rdata (bank_rdata[5])
  );

  opp_sram_64x256 u_bank6 (
    .clk   (clk),
    .ce    (group_ce[3]),
    .we    (group_we[3]),
    .addr  (group_addr[3]),
    .wdata (wdata_even),
    .rdata (bank_rdata[6])
  );

  opp_sram_64x256 u_bank7 (
    .clk   (clk),
    .ce    (group_ce[3]),
    .we    (group_we[3]),
    .addr  (group_addr[3]),
    .wdata (wdata_odd),
    .rdata (bank_rdata[7])
  );

  // ------------------------------------------------------------------------
  // S1 stored list
  // ------------------------------------------------------------------------
  // Every source but the bank is loaded into s1_held at the end of S0, so
  // only the bank data passes a select here.
  logic [3:0][LIST_BITS-1:0] group_flat;

  always_comb begin
    for (int g = 0; g < 4; g++)
      group_flat[g] = group_list[g];
  end

  opp_group_select #(.WIDTH(LIST_BITS)) u_stored_select (
    .early  (s1_held),
    .groups (group_flat),
    .select (s1_bank),
    .joined (s1_stored)
  );

  // ------------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------------
  logic       s0_old_touched;
  logic [7:0] s0_old_loc;
  logic       s1_hit_s2;

  always_comb begin
    // The row that S2 frees is the one the table holds just before the
    // write-back. The lookup is a cycle old, so it takes the result of this
    // cycle's S2 lane here, and that of the next S2 lane on the way to S2.
    // A fill captured at the end of this cycle has freed the row already.
    if (hit_s2) begin
      s0_old_touched = result_touched;
      s0_old_loc     = result_loc;
    end else begin
      s0_old_touched = look_touched & !(s0_near & (look_state == SLOT_FILLING));
      s0_old_loc     = look_loc;
    end
  end

  assign s1_hit_s2 = s2_valid & (s2_target == s1_target);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_go & s0_lane & !flush;
      s2_valid <= s1_valid & !flush;
    end
  end

  // S1 and S2 data load in every cycle, because a stall in S0 leaves S1
  // empty behind it.
  logic [7:0] s1_distance;
  logic       s1_close;

  assign s1_distance = s1_target - src_pos;
  assign s1_close    = advance ? ((s1_distance != 8'd0) & (s1_distance <= 8'd5)) : (s1_distance <= 8'd4);

  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_due <= 1'b0;
    else
      wb_due <= s1_valid & !flush & !s1_near & !s1_close;
  end

  // The S0 target is compared with the S1 and S2 targets a cycle early, on
  // the way into S0. A lane that waits in S0 leaves S1 empty.
  always_ff @(posedge clk) begin
    if (s0_accept) begin
      s0_same_s1 <= i_clamp ? (i_end == s0_target) : (i_lane == s0_target);
      s0_same_s2 <= i_clamp ? (i_end == s1_target) : (i_lane == s1_target);
    end else begin
      s0_same_s1 <= 1'b1;
      s0_same_s2 <= (s0_target == s1_target);
    end
  end

  // The fill candidates are compared with the lane targets of the next
  // cycle here, for both outcomes of the window step, and a candidate that
  // a lane in S0, S1 or S2 will target is marked busy.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      logic lane_here;
      logic lane_ahead;
      logic end_here;
      logic end_ahead;
      logic s0_here;
      logic s0_ahead;
      logic s1_here;
      logic s1_ahead;
      logic at_s0;
      logic at_s1;
      logic at_s2;
      lane_here  = (i_lane == pos_ahead[n + 1]);
      lane_ahead = (i_lane == pos_ahead[n + 2]);
      end_here   = (i_end == pos_ahead[n + 1]);
      end_ahead  = (i_end == pos_ahead[n + 2]);
      s0_here    = (s0_target == pos_ahead[n + 1]);
      s0_ahead   = (s0_target == pos_ahead[n + 2]);
      s1_here    = (s1_target == pos_ahead[n + 1]);
      s1_ahead   = (s1_target == pos_ahead[n + 2]);
      if (!s0_accept)
        at_s0 = s0_lane & (advance ? s0_ahead : s0_here);
      else if (i_clamp)
        at_s0 = i_lane_ok & (advance ? end_ahead : end_here);
      else
        at_s0 = i_lane_ok & (advance ? lane_ahead : lane_here);
      at_s1 = s0_go & s0_lane & !flush & (advance ? s0_ahead : s0_here);
      at_s2 = s1_valid & !flush & (advance ? s1_ahead : s1_here);
      if (!rst_n)
        order_busy[n] <= 1'b0;
      else
        order_busy[n] <= at_s0 | at_s1 | at_s2;
    end
  end

  always_ff @(posedge clk) begin
    s1_target      <= s0_target;
    s1_near        <= s0_near;
    s1_old_touched <= s0_old_touched;
    s1_old_loc     <= s0_old_loc;
    for (int g = 0; g < 4; g++)
      s1_bank[g] <= use_bank & (look_loc[7:6] == 2'(g));

    s2_target <= s1_target;
    s2_near   <= s1_near;
    s2_list   <= s1_merged;
    s2_close <= s1_close;
    if (advance)
      s2_at_five <= (s1_distance == 8'd6);
    else
      s2_at_five <= (s1_distance == 8'd5);
    if (s1_hit_s2) begin
      s2_old_touched <= result_touched;
      s2_old_loc     <= result_loc;
    end else begin
      s2_old_touched <= s1_old_touched;
      s2_old_loc     <= s1_old_loc;
    end
  end

  // ------------------------------------------------------------------------
  // Fill capture
  // ------------------------------------------------------------------------
  logic [1:0] cap_group [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= '0;
    end else begin
      cap_valid[0] <= fill1_go & !flush & (!fill1_pick[4] | advance);
      cap_valid[1] <= fill2_go & !flush & (!fill2_pick[4] | advance);
    end
  end

  always_ff @(posedge clk) begin
    cap_slot[0]  <= fill1_slot;
    cap_pos[0]   <= fill1_pos;
    cap_loc[0]   <= fill1_loc;
    cap_group[0] <= fill1_loc[7:6];
    cap_slot[1]  <= fill2_slot;
    cap_pos[1]   <= fill2_pos;
    cap_loc[1]   <= fill2_loc;
    cap_group[1] <= fill2_loc[7:6];
  end

  // ------------------------------------------------------------------------
  // Near window slots
  // ------------------------------------------------------------------------
  logic [3:0] slot_from_s1;
  logic [3:0] slot_from_s2;
  logic [3:0] slot_from_far;
  logic [3:0] slot_from_enter;
  logic [3:0] slot_entering;
  logic [3:0] slot_from_cap [2];
  logic [3:0] slot_from_group [4];
  logic [3:0] slot_keep;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_from_s1[k]     = s1_valid & s1_near & (s1_target[1:0] == 2'(k));
      slot_from_far[k]    = s2_to_slot & (s2_target[1:0] == 2'(k)) & !slot_from_s1[k];
      slot_from_enter[k]  = s2_enters & (s2_target[1:0] == 2'(k)) & !slot_from_s1[k];
      slot_from_s2[k]     = slot_from_far[k] | slot_from_enter[k];
      slot_entering[k]    = advance & (enter_slot == 2'(k));
      slot_from_cap[0][k] = cap_valid[0] & (cap_slot[0] == 2'(k)) &
                            !slot_from_s1[k] & !slot_from_far[k];
      slot_from_cap[1][k] = cap_valid[1] & (cap_slot[1] == 2'(k)) &
                            !slot_from_s1[k] & !slot_from_far[k] &
                            !(cap_valid[0] & (cap_slot[0] == 2'(k)));
      for (int g = 0; g < 4; g++)
        slot_from_group[g][k] = (slot_from_cap[0][k] & (cap_group[0] == 2'(g))) |
                                (slot_from_cap[1][k] & (cap_group[1] == 2'(g)));
      slot_keep[k] = !slot_from_s1[k] & !slot_from_far[k] & !slot_from_cap[0][k] & !slot_from_cap[1][k];
    end
  end

  // The lists are written one gate level behind the merge result, which
  // arrives last in the cycle. The late advance reaches only the select of
  // the list that enters the window, one level before that. A slot that
  // reset, a flush or the window step leaves empty, pending or filling may
  // take capture data in the same cycle, which no reader sees. A capture
  // never meets the slot that a far list enters, because the window steps
  // only once the slot of src_pos + 1 is filled.
  list_t slot_early [4];
  list_t slot_stay  [4];
  list_t slot_next  [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_stay[k]  = (s2_list       & {LIST_BITS{slot_from_far[k]}}) |
                      (group_list[0] & {LIST_BITS{slot_from_group[0][k]}}) |
                      (group_list[1] & {LIST_BITS{slot_from_group[1][k]}}) |
                      (group_list[2] & {LIST_BITS{slot_from_group[2][k]}}) |
                      (group_list[3] & {LIST_BITS{slot_from_group[3][k]}}) |
                      (slot_list[k]  & {LIST_BITS{slot_keep[k]}});
      slot_early[k] = slot_from_enter[k] ? s2_list : slot_stay[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : slot_load
    opp_late_select #(.WIDTH(LIST_BITS)) u_select (
      .early  (slot_early[k]),
      .late   (s1_merged),
      .select (slot_from_s1[k]),
      .joined (slot_next[k])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      slot_list[k] <= slot_next[k];
  end

  // ------------------------------------------------------------------------
  // Stored list for S1
  // ------------------------------------------------------------------------
  // s1_held takes what the S1 merge, the S2 list or the slot will hold at
  // the start of S1. A near lane in S1 or a list that S2 puts into the
  // window always has the S0 target when it meets the slot of that
  // target, because both lie within p + 1 to p + 4. So a slot read needs
  // only the captures of the slot writes, and the late advance stays out
  // of these selects.
  logic [3:0] lane_slot;
  logic       held_from_s1;
  logic       held_from_s2;
  logic [3:0] held_from_cap [2];
  logic [3:0] held_from_group;
  logic [3:0] held_keep;
  list_t      held_early;
  list_t      held_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_slot[k]         = use_slot & (s0_target[1:0] == 2'(k));
      held_from_cap[0][k]  = lane_slot[k] & cap_valid[0] & (cap_slot[0] == 2'(k));
      held_from_cap[1][k]  = lane_slot[k] & cap_valid[1] & (cap_slot[1] == 2'(k)) & !held_from_cap[0][k];
      held_keep[k]         = lane_slot[k] & !held_from_cap[0][k] & !held_from_cap[1][k];
    end
    held_from_s1 = hit_s1;
    held_from_s2 = !hit_s1 & hit_s2;
    for (int g = 0; g < 4; g++)
      held_from_group[g] = (((held_from_cap[0] & {4{cap_group[0] == 2'(g)}}) |
                             (held_from_cap[1] & {4{cap_group[1] == 2'(g)}})) != '0);

    held_early = s2_list & {LIST_BITS{held_from_s2}};
    for (int g = 0; g < 4; g++)
      held_early = held_early | (group_list[g] & {LIST_BITS{held_from_group[g]}});
    for (int k = 0; k < 4; k++)
      held_early = held_early | (slot_list[k] & {LIST_BITS{held_keep[k]}});
  end

  opp_late_select #(.WIDTH(LIST_BITS)) u_held_select (
    .early  (held_early),
    .late   (s1_merged),
    .select (held_from_s1),
    .joined (held_next)
  );

  always_ff @(posedge clk) begin
    s1_held <= held_next;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n | flush) begin
        slot_state[k] <= SLOT_EMPTY;
      end else if (slot_from_s1[k] | slot_from_s2[k]) begin
        slot_state[k] <= SLOT_FILLED;
      end else if (slot_entering[k]) begin
        if (prefetch_go)
          slot_state[k] <= SLOT_FILLING;
        else
          slot_state[k] <= enter_touched ? SLOT_PENDING : SLOT_EMPTY;
      end else if ((cap_valid[0] & (cap_slot[0] == 2'(k))) | (cap_valid[1] & (cap_slot[1] == 2'(k)))) begin
        slot_state[k] <= SLOT_FILLED;
      end else if ((fill1_go & !fill1_pick[4] & (fill1_slot == 2'(k))) |
                   (fill2_go & !fill2_pick[4] & (fill2_slot == 2'(k)))) begin
        slot_state[k] <= SLOT_FILLING;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (slot_entering[k])
        slot_loc[k] <= enter_loc;
    end
  end

  // ------------------------------------------------------------------------
  // Positions ahead of the source
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int n = 1; n <= 6; n++) begin
      if (!rst_n)
        pos_ahead[n] <= 8'(n);
      else if (advance)
        pos_ahead[n] <= pos_ahead[n] + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Registered table lookups
  // ------------------------------------------------------------------------
  // The entries of the S0 target and of src_pos + 5 are read a cycle early
  // and kept current with the table updates of each cycle, so no table read
  // stands in front of the bank enables. The entry of the segment end is
  // kept in a register as well, so the clamp of a lane selects between two
  // entries instead of addressing the table. That register may go stale
  // when a block ends at the intake, but the flush that follows clears it
  // before any lane of the next block is looked up.
  logic [7:0] ahead_pos;
  logic [8:0] look_next;
  logic [8:0] enter_next;
  logic       end_touched;
  logic [7:0] end_loc;
  logic [8:0] end_next;

  assign ahead_pos = pos_ahead[6];

  always_comb begin
    logic [8:0] lane_entry;
    logic [8:0] issue_entry;
    logic [8:0] hold_entry;
    logic [8:0] step_entry;
    logic [8:0] stay_entry;

    lane_entry  = {tab_touched[i_lane], tab_loc[i_lane]};
    end_next    = {end_touched, end_loc};
    hold_entry  = {look_touched, look_loc};
    step_entry  = {tab_touched[ahead_pos], tab_loc[ahead_pos]};
    stay_entry  = {enter_touched, enter_loc};

    if (s2_valid & (s2_target == i_lane))
      lane_entry = {result_touched, result_loc};
    if (s2_valid & (s2_target == i_end))
      end_next = {result_touched, result_loc};
    if (s2_valid & (s2_target == s0_target))
      hold_entry = {result_touched, result_loc};
    if (s2_valid & (s2_target == ahead_pos))
      step_entry = {result_touched, result_loc};
    if (s2_valid & (s2_target == enter_pos))
      stay_entry = {result_touched, result_loc};

    for (int i = 0; i < 2; i++) begin
      if (cap_valid[i] & (cap_pos[i] == i_lane))
        lane_entry[8] = 1'b0;
      if (cap_valid[i] & (cap_pos[i] == i_end))
        end_next[8] = 1'b0;
      if (cap_valid[i] & (cap_pos[i] == s0_target))
        hold_entry[8] = 1'b0;
      if (cap_valid[i] & (cap_pos[i] == ahead_pos))
        step_entry[8] = 1'b0;
      if (cap_valid[i] & (cap_pos[i] == enter_pos))
        stay_entry[8] = 1'b0;
    end

    issue_entry = i_clamp ? end_next : lane_entry;
    look_next   = s0_accept ? issue_entry : hold_entry;
    enter_next  = advance ? step_entry : stay_entry;
  end

  // step_ready is the final lane in S0 and a touched src_pos + 5, the
  // first part of the step candidate, registered from the next state of
  // both.
  always_ff @(posedge clk) begin
    if (!rst_n | flush) begin
      look_touched  <= 1'b0;
      enter_touched <= 1'b0;
      end_touched   <= 1'b0;
      step_ready    <= 1'b0;
    end else begin
      look_touched  <= look_next[8];
      enter_touched <= enter_next[8];
      end_touched   <= end_next[8];
      step_ready    <= enter_next[8] & (s0_accept ? i_ending : s0_ending);
    end
    look_loc  <= look_next[7:0];
    enter_loc <= enter_next[7:0];
    end_loc   <= end_next[7:0];
  end

  // ------------------------------------------------------------------------
  // Location table
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n | flush) begin
      tab_touched <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (cap_valid[i])
          tab_touched[cap_pos[i]] <= 1'b0;
      end
      if (s2_valid)
        tab_touched[s2_target] <= result_touched;
    end
  end

  // The location is written for every write-back, so the late advance
  // stays out of the enables. A list that enters the window instead is
  // marked untouched, and the location of an untouched entry is never used.
  always_ff @(posedge clk) begin
    if (wb_need)
      tab_loc[s2_target] <= result_loc;
  end

  // ------------------------------------------------------------------------
  // Free rows
  // ------------------------------------------------------------------------
  // The count is formed from the released rows first and the taken row
  // last, because the write-back group comes late. available is kept in
  // its own register for the same reason, so the stall needs no compare.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      logic [63:0] taken;
      logic [63:0] released;
      logic        take;
      logic [6:0]  count;
      taken    = '0;
      released = '0;
      count    = free_count[g];
      take     = result_touched & (wb_group == 2'(g));
      taken[wb_row] = take;
      if (s2_valid & s2_old_touched & (s2_old_loc[7:6] == 2'(g))) begin
        released[s2_old_loc[5:0]] = 1'b1;
        count                     = count + 7'd1;
      end
      for (int i = 0; i < 2; i++) begin
        if (cap_valid[i] & (cap_loc[i][7:6] == 2'(g))) begin
          released[cap_loc[i][5:0]] = 1'b1;
          count                     = count + 7'd1;
        end
      end
      if (!rst_n | flush) begin
        free_map[g]   <= '1;
        free_count[g] <= 7'd64;
        available[g]  <= 1'b1;
      end else begin
        free_map[g]   <= (free_map[g] & ~taken) | released;
        free_count[g] <= take ? count - 7'd1 : count;
        available[g]  <= take ? (count != 7'd1) : (count != 7'd0);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Literal merge input
  // ------------------------------------------------------------------------
  // The slot of src_pos + 1 is kept one-hot in registers, one copy per
  // record, one for the ready flag and one for the fill order, so neither
  // the select of the window list, the stall nor the fill choice hangs on
  // src_pos.
  logic [3:0] slot_ready;

  always_ff @(posedge clk) begin
    for (int r = 0; r < K + 2; r++) begin
      if (!rst_n)
        next_pick[r] <= 4'b0010;
      else if (advance)
        next_pick[r] <= {next_pick[r][2:0], next_pick[r][3]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      slot_ready[k] = (slot_state[k] == SLOT_FILLED) | (slot_state[k] == SLOT_EMPTY);
  end

  assign next_ready = ((next_pick[PICK_READY] & slot_ready) != '0);

  // Only the valid bits wait for the slot state. The other fields of an
  // invalid record are never used.
  always_comb begin
    for (int r = 0; r < K; r++) begin
      logic filled;
      next_list[r] = '0;
      filled       = 1'b0;
      for (int k = 0; k < 4; k++) begin
        next_list[r] = next_list[r] | (slot_list[k][r] & {RECORD_BITS{next_pick[r][k]}});
        filled       = filled | (next_pick[r][k] & (slot_state[k] == SLOT_FILLED));
      end
      next_list[r].valid = next_list[r].valid & filled;
    end
  end

  assign busy = s1_valid | s2_valid;

endmodule
