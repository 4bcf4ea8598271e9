// ==========================================================================
// opp_arrival_store.sv
// Arrival banks, location table, near window, forwarding
// ==========================================================================

module opp_arrival_store
  import opp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // source position
  input  logic [7:0]  src_pos,

  // stage I target, looked up a cycle ahead, the segment end if clamped
  input  logic [7:0]  i_lane,
  input  logic [15:0] i_lane_high,
  input  logic [15:0] i_lane_low,
  input  logic [7:0]  i_end,
  input  logic        i_clamp,
  input  logic        i_lane_ok,
  input  logic        i_ending,

  // stage S0 and its stalls
  input  logic        s0_valid,
  input  logic        s0_final,
  input  logic        s0_lane,
  input  logic        s0_near,
  input  logic [7:0]  s0_target,
  input  logic        at_end,
  input  logic        other_busy,
  output logic        s0_go,
  output logic        advance,
  output logic        flush,

  // window list of src_pos + 1 for the literal merge
  output list_t       next_list,

  // stage S1
  output list_t       s1_stored,
  input  list_t       s1_merged,

  output logic        busy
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
  logic [3:0]   s1_bank_key [K];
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

  logic [7:0]   pos_ahead [1:7];
  logic [3:0]   next_pick [K + 2];

  logic [1:0]   cap_valid;
  logic [1:0]   cap_lead;
  logic [1:0]   cap_take;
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

  // Fills are planned a cycle ahead, from registers, as one request in each
  // group, and at most two of them are read. Candidates in order of need:
  // the pending slots from src_pos + 1 on, then src_pos + 5, which enters
  // the window at the next step, src_pos + 6, which enters at the step
  // after a step in this cycle, and src_pos + 7, the lead read. A candidate
  // is passed over while its fill is read, or while a lane in I, S0 or S1
  // targets it, which covers every lane in S0, S1 or S2 when the read is
  // made.
  //
  // A lead read is made after a step, two steps before its list enters.
  // Its data is captured into the slot at the second step, on the same edge
  // that releases the slot, and dropped when that step does not come or
  // when the lane in S0 targets the list, because that lane read the row
  // and will free it.
  logic [7:0] order_pos   [7];
  logic [7:0] order_loc   [7];
  logic [6:0] order_busy;
  logic [6:0] order_asked;
  logic       step_offer;
  logic       late_offer;
  logic       late_touched;
  logic [7:0] late_loc;
  logic [7:0] late_pos;
  logic       lead_offer;
  logic       lead_touched;
  logic [7:0] lead_loc;
  logic       lead_flight;
  logic [7:0] i_target;
  logic [6:0] eligible;

  // The slots in order are picked with the one-hot copy of the slot of
  // src_pos + 1, which is faster than decoding the position.
  logic [3:0] order_pick [4];
  logic [3:0] order_pending;

  always_comb begin
    for (int n = 0; n < 7; n++)
      order_pos[n] = pos_ahead[n + 1];
    order_loc[4] = enter_loc;
    order_loc[5] = late_loc;
    order_loc[6] = lead_loc;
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

  // requests, one in each group
  logic [3:0] request_valid;
  logic [3:0] request_go;
  logic [3:0] request_late;
  logic [3:0] request_lead;
  logic [3:0] request_step;
  logic [2:0] request_rank [4];
  logic       stepped;
  logic [7:0] request_pos  [4];
  logic [5:0] request_row  [4];

  // The entries of src_pos + 5 to src_pos + 7 are taken without this
  // cycle's updates, so a position that S2 writes in this cycle is not
  // offered. The entry of src_pos + 7 is the table entry. The position
  // whose lead read is being captured is not offered for the step, since
  // the step puts it into its slot.
  assign i_target    = i_clamp ? i_end : i_lane;
  assign lead_flight = ((cap_valid & cap_lead) != '0);
  assign step_offer  = enter_touched & (i_ending | s0_ending) & !lead_flight &
                       !(s2_valid & (s2_target == enter_pos));
  assign late_offer  = late_touched & s0_ending & i_ending & !(s2_valid & (s2_target == late_pos));
  assign lead_offer  = lead_touched & s0_ending & i_ending;

  always_comb begin
    for (int n = 0; n < 7; n++) begin
      order_busy[n]  = (i_lane_ok & (i_target == order_pos[n])) |
                       (s0_lane & (s0_target == order_pos[n])) |
                       (s1_valid & (s1_target == order_pos[n]));
      order_asked[n] = 1'b0;
      for (int g = 0; g < 4; g++)
        order_asked[n] = order_asked[n] | (request_go[g] & (request_pos[g] == order_pos[n]));
      if (n == 6)
        eligible[n] = lead_offer;
      else if (n == 5)
        eligible[n] = late_offer;
      else if (n == 4)
        eligible[n] = step_offer;
      else
        eligible[n] = order_pending[n];
      eligible[n] = eligible[n] & !order_busy[n] & !order_asked[n];
    end
  end

  // Each group takes its first candidate. Candidate src_pos + 7 comes from
  // a table read late in the cycle, so it is added last, behind the choice
  // among the others.
  logic [3:0] pick_found;
  logic [3:0] pick_lead;
  logic [2:0] pick_rank [4];
  logic [7:0] pick_pos  [4];
  logic [5:0] pick_row  [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [5:0] first;
      logic       seen;
      seen = 1'b0;
      for (int n = 0; n < 6; n++) begin
        first[n] = eligible[n] & (order_loc[n][7:6] == 2'(g)) & !seen;
        seen     = seen | first[n];
      end
      pick_found[g] = seen;
      pick_lead[g]  = !seen & eligible[6] & (order_loc[6][7:6] == 2'(g));
      pick_rank[g]  = '0;
      pick_pos[g]   = '0;
      pick_row[g]   = '0;
      for (int n = 0; n < 6; n++) begin
        pick_rank[g] = pick_rank[g] | (3'(n) & {3{first[n]}});
        pick_pos[g]  = pick_pos[g] | (order_pos[n] & {8{first[n]}});
        pick_row[g]  = pick_row[g] | (order_loc[n][5:0] & {6{first[n]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n)
        request_valid[g] <= 1'b0;
      else
        request_valid[g] <= pick_found[g] | pick_lead[g];
      request_lead[g] <= pick_lead[g];
      request_late[g] <= !pick_lead[g] & (pick_rank[g] == 3'd5);
      request_step[g] <= !pick_lead[g] & (pick_rank[g] == 3'd4);
      request_rank[g] <= pick_lead[g] ? 3'd6 : pick_rank[g];
      request_pos[g]  <= pick_lead[g] ? order_pos[6] : pick_pos[g];
      request_row[g]  <= pick_lead[g] ? order_loc[6][5:0] : pick_row[g];
    end
  end

  // A request for the position that enters at the next step stands for the
  // step candidate while the source has not stepped, and its read is dropped
  // at capture if the step does not happen in the same cycle. A request for
  // src_pos + 6 stands only in that way, and a lead request only after a
  // step, for the position that is then src_pos + 6. Any other request
  // needs its slot still pending. Whether a request is for the entering
  // position follows from its candidate and from the step of the last cycle.
  logic [3:0] request_entering;
  logic [3:0] request_ok;
  logic [3:0] request_ahead [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      request_entering[g] = (request_step[g] & !stepped) | (request_late[g] & stepped);
      if (request_entering[g])
        request_ok[g] = request_valid[g] & enter_touched;
      else if (request_lead[g])
        request_ok[g] = request_valid[g] & stepped & late_touched;
      else
        request_ok[g] = request_valid[g] & !request_late[g] &
                        (slot_state[request_pos[g][1:0]] == SLOT_PENDING);
      for (int h = 0; h < 4; h++)
        request_ahead[g][h] = (request_rank[g] < request_rank[h]);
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
    for (int g = 0; g < 4; g++)
      mask_s0[g] = read_req & (look_loc[7:6] == 2'(g));
  end

  // The groups are ranked by their free counts of the last cycle, so no
  // count compare stands in front of the bank enables. Whether a group has
  // a free row at all is exact.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      for (int h = 0; h < 4; h++) begin
        if (h == g)
          beats[g][h] <= 1'b1;
        else if (h > g)
          beats[g][h] <= (free_count[g] >= free_count[h]);
        else
          beats[g][h] <= (free_count[g] > free_count[h]);
      end
    end
  end

  // The two requests of highest rank clear of the S0 read are the fills.
  // Fills give way first, then the lane in S0, so a write-back always has a
  // row in a group that no read uses. The outcome is worked out for every
  // group the S0 read may take, and picked once that group is known.
  logic [3:0] plan_fill1_mask [5];
  logic [3:0] plan_fill2_mask [5];
  logic [3:0] plan_select     [5];
  logic [4:0] plan_pick;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [3:0] taken;
      logic [3:0] clear;
      logic [3:0] first_mask;
      logic [3:0] second_mask;
      logic [3:0] free_groups;

      taken = (r < 4) ? 4'(1 << r) : 4'd0;
      clear = request_ok & ~taken;
      for (int g = 0; g < 4; g++) begin
        first_mask[g] = clear[g];
        for (int h = 0; h < 4; h++) begin
          if (h != g)
            first_mask[g] = first_mask[g] & !(clear[h] & request_ahead[h][g]);
        end
      end
      for (int g = 0; g < 4; g++) begin
        second_mask[g] = clear[g] & !first_mask[g];
        for (int h = 0; h < 4; h++) begin
          if (h != g)
            second_mask[g] = second_mask[g] & !(clear[h] & !first_mask[h] & request_ahead[h][g]);
        end
      end

      if (wb_need) begin
        if ((available & ~(taken | first_mask | second_mask)) == '0)
          second_mask = '0;
        if ((available & ~(taken | first_mask)) == '0)
          first_mask = '0;
        if ((available & ~taken) == '0) begin
          taken       = '0;
          first_mask  = '0;
          second_mask = '0;
        end
      end

      plan_fill1_mask[r] = first_mask;
      plan_fill2_mask[r] = second_mask;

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
    mask_fill1 = '0;
    mask_fill2 = '0;
    wb_select  = '0;
    for (int r = 0; r < 5; r++) begin
      if (plan_pick[r]) begin
        mask_fill1 = mask_fill1 | plan_fill1_mask[r];
        mask_fill2 = mask_fill2 | plan_fill2_mask[r];
        wb_select  = wb_select | plan_select[r];
      end
    end
    fill1_go   = (mask_fill1 != '0);
    fill2_go   = (mask_fill2 != '0);
    request_go = mask_fill1 | mask_fill2;
  end

  // fields of the two fills, for the capture
  logic [1:0] fill_entering;
  logic [1:0] fill_lead;
  logic [7:0] fill_pos [2];
  logic [7:0] fill_loc [2];
  logic       prefetch_go;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [3:0] mask;
      mask             = (j == 0) ? mask_fill1 : mask_fill2;
      fill_entering[j] = ((mask & request_entering) != '0);
      fill_lead[j]     = ((mask & request_lead) != '0);
      fill_pos[j]      = '0;
      fill_loc[j]      = '0;
      for (int g = 0; g < 4; g++) begin
        fill_pos[j] = fill_pos[j] | (request_pos[g] & {8{mask[g]}});
        fill_loc[j] = fill_loc[j] | ({2'(g), request_row[g]} & {8{mask[g]}});
      end
    end
  end

  assign read_go     = read_req & !norow_stall;
  assign prefetch_go = ((request_go & request_entering) != '0);
  assign read_mask   = (read_go ? mask_s0 : 4'd0) | mask_fill1 | mask_fill2;

  // The lowest free row is found as a tree of four-way picks, since a
  // priority chain over 64 rows stands in front of the bank address.
  function automatic logic [3:0] first_of_four(input logic [3:0] bits);
    return {bits[3] & !bits[2] & !bits[1] & !bits[0],
            bits[2] & !bits[1] & !bits[0],
            bits[1] & !bits[0],
            bits[0]};
  endfunction

  // index of the first set of bits 0 to 2, else 3
  function automatic logic [1:0] index_of_four(input logic [2:0] bits);
    return {!bits[0] & !bits[1], !bits[0] & (bits[1] | !bits[2])};
  endfunction

  function automatic logic [5:0] lowest_set(input logic [63:0] map);
    logic [15:0]      nibble_any;
    logic [15:0][1:0] nibble_index;
    logic [3:0]       quad_any;
    logic [3:0][3:0]  quad_index;
    logic [3:0]       quad_pick;
    logic [5:0]       index;
    for (int n = 0; n < 16; n++) begin
      nibble_any[n]   = (map[4 * n +: 4] != '0);
      nibble_index[n] = index_of_four(map[4 * n +: 3]);
    end
    for (int q = 0; q < 4; q++) begin
      logic [3:0] pick;
      quad_any[q]   = (nibble_any[4 * q +: 4] != '0);
      pick          = first_of_four(nibble_any[4 * q +: 4]);
      quad_index[q] = {index_of_four(nibble_any[4 * q +: 3]), 2'b00};
      for (int n = 0; n < 4; n++)
        quad_index[q][1:0] = quad_index[q][1:0] | (nibble_index[4 * q + n] & {2{pick[n]}});
    end
    quad_pick = first_of_four(quad_any);
    index     = {index_of_four(quad_any[2:0]), 4'd0};
    for (int q = 0; q < 4; q++)
      index[3:0] = index[3:0] | (quad_index[q] & {4{quad_pick[q]}});
    return index;
  endfunction

  always_comb begin
    for (int g = 0; g < 4; g++)
      lowest_free[g] = lowest_set(free_map[g]);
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
        group_addr[g] = request_row[g];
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
  // only the bank data passes a select here. The valid and cost fields of
  // each record, which the merge compares first, have their own copy of
  // the select, so they wait for a small fanout.
  localparam int KEY_BITS  = 25;
  localparam int REST_BITS = RECORD_BITS - KEY_BITS;

  logic [3:0][KEY_BITS-1:0]    group_key [K];
  logic [3:0][K*REST_BITS-1:0] group_rest;
  logic [KEY_BITS-1:0]         stored_key [K];
  logic [K*REST_BITS-1:0]      held_rest;
  logic [K*REST_BITS-1:0]      stored_rest;

  always_comb begin
    for (int r = 0; r < K; r++) begin
      for (int g = 0; g < 4; g++) begin
        group_key[r][g]                           = group_list[g][r][KEY_BITS-1:0];
        group_rest[g][REST_BITS * r +: REST_BITS] = group_list[g][r][RECORD_BITS-1:KEY_BITS];
      end
      held_rest[REST_BITS * r +: REST_BITS] = s1_held[r][RECORD_BITS-1:KEY_BITS];
      s1_stored[r] = {stored_rest[REST_BITS * r +: REST_BITS], stored_key[r]};
    end
  end

  for (genvar r = 0; r < K; r++) begin : key_select
    opp_group_select #(.WIDTH(KEY_BITS)) u_select (
      .early  (s1_held[r][KEY_BITS-1:0]),
      .groups (group_key[r]),
      .select (s1_bank_key[r]),
      .joined (stored_key[r])
    );
  end

  opp_group_select #(.WIDTH(K * REST_BITS)) u_stored_select (
    .early  (held_rest),
    .groups (group_rest),
    .select (s1_bank),
    .joined (stored_rest)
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

  always_ff @(posedge clk) begin
    s1_target      <= s0_target;
    s1_near        <= s0_near;
    s1_old_touched <= s0_old_touched;
    s1_old_loc     <= s0_old_loc;
    for (int g = 0; g < 4; g++)
      s1_bank[g] <= use_bank & (look_loc[7:6] == 2'(g));
    for (int r = 0; r < K; r++)
      for (int g = 0; g < 4; g++)
        s1_bank_key[r][g] <= use_bank & (look_loc[7:6] == 2'(g));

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
      cap_valid[0] <= fill1_go & !flush & (!(fill_entering[0] | fill_lead[0]) | advance);
      cap_valid[1] <= fill2_go & !flush & (!(fill_entering[1] | fill_lead[1]) | advance);
    end
  end

  // A lead capture takes effect only at a step, and not when the lane in
  // S0 read the same list from its row.
  always_comb begin
    for (int j = 0; j < 2; j++)
      cap_take[j] = cap_valid[j] & (!cap_lead[j] | (advance & !(s0_lane & (s0_target == cap_pos[j]))));
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      cap_lead[j]  <= fill_lead[j];
      cap_slot[j]  <= fill_pos[j][1:0];
      cap_pos[j]   <= fill_pos[j];
      cap_loc[j]   <= fill_loc[j];
      cap_group[j] <= fill_loc[j][7:6];
    end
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
      slot_from_cap[0][k] = cap_take[0] & (cap_slot[0] == 2'(k)) &
                            !slot_from_s1[k] & !slot_from_far[k];
      slot_from_cap[1][k] = cap_take[1] & (cap_slot[1] == 2'(k)) &
                            !slot_from_s1[k] & !slot_from_far[k] &
                            !(cap_take[0] & (cap_slot[0] == 2'(k)));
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
      held_from_cap[0][k]  = lane_slot[k] & cap_valid[0] & !cap_lead[0] & (cap_slot[0] == 2'(k));
      held_from_cap[1][k]  = lane_slot[k] & cap_valid[1] & !cap_lead[1] & (cap_slot[1] == 2'(k)) &
                             !held_from_cap[0][k];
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
        if ((cap_take[0] & (cap_slot[0] == 2'(k))) | (cap_take[1] & (cap_slot[1] == 2'(k))))
          slot_state[k] <= SLOT_FILLED;
        else if (prefetch_go)
          slot_state[k] <= SLOT_FILLING;
        else
          slot_state[k] <= enter_touched ? SLOT_PENDING : SLOT_EMPTY;
      end else if ((cap_take[0] & (cap_slot[0] == 2'(k))) | (cap_take[1] & (cap_slot[1] == 2'(k)))) begin
        slot_state[k] <= SLOT_FILLED;
      end else if (((fill1_go & !fill_entering[0] & !fill_lead[0]) & (fill_pos[0][1:0] == 2'(k))) |
                   ((fill2_go & !fill_entering[1] & !fill_lead[1]) & (fill_pos[1][1:0] == 2'(k)))) begin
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
    for (int n = 1; n <= 7; n++) begin
      if (!rst_n)
        pos_ahead[n] <= 8'(n);
      else if (advance)
        pos_ahead[n] <= pos_ahead[n] + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stepped <= 1'b0;
    else
      stepped <= advance;
  end

  // src_pos + 7 is also kept one-hot, a flop beside each table entry, so
  // its table read needs no address wires across the table.
  logic [255:0] ahead_hot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ahead_hot <= 256'd1 << 7;
    else if (advance)
      ahead_hot <= {ahead_hot[254:0], ahead_hot[255]};
  end

  // ------------------------------------------------------------------------
  // Registered table lookups
  // ------------------------------------------------------------------------
  // The entries of the S0 target, of src_pos + 5 and of src_pos + 6 are read
  // a cycle early and kept current with the table updates of each cycle, so
  // no table read stands in front of the bank enables. No capture is ever
  // for src_pos + 6, so that entry forwards the write-back alone. The entry
  // of the segment end is kept in a register as well, so the clamp of a lane
  // selects between two entries instead of addressing the table. That
  // register may go stale when a block ends at the intake, but the flush
  // that follows clears it before any lane of the next block is looked up.
  logic [7:0] ahead_pos;
  logic [8:0] look_next;
  logic [8:0] enter_next;
  logic [8:0] late_next;
  logic       end_touched;
  logic [7:0] end_loc;
  logic [8:0] end_next;

  assign ahead_pos = pos_ahead[7];
  assign late_pos  = pos_ahead[6];

  // The lane target is read through the one-hot nibbles of its address.
  // Each entry select is kept as a net, so the nibbles drive 16 gates. The
  // table data arrives last and passes one AND-OR into the next entries,
  // while the forwarded updates and the other choices are formed beside it.
  // A location still pending for the table is taken from its register.
  logic         loc_pending;
  logic [7:0]   loc_target;
  logic [7:0]   loc_value;
  (* keep *) logic [255:0] lane_select;
  logic [8:0] lane_table;
  logic [8:0] ahead_table;

  always_comb begin
    for (int a = 0; a < 256; a++)
      lane_select[a] = i_lane_high[a / 16] & i_lane_low[a % 16];
    lane_table  = '0;
    ahead_table = '0;
    for (int a = 0; a < 256; a++) begin
      lane_table  = lane_table  | ({tab_touched[a], tab_loc[a]} & {9{lane_select[a]}});
      ahead_table = ahead_table | ({tab_touched[a], tab_loc[a]} & {9{ahead_hot[a]}});
    end
  end

  always_comb begin
    logic       lane_s2;
    logic       lane_cap;
    logic       lane_pend;
    logic       lane_use;
    logic       ahead_s2;
    logic       ahead_cap;
    logic       ahead_pend;
    logic       ahead_use;
    logic [8:0] hold_entry;
    logic [8:0] stay_entry;
    logic [8:0] late_stay;
    logic [8:0] result_entry;
    logic [8:0] lane_rest;
    logic [8:0] ahead_rest;

    result_entry = {result_touched, result_loc};
    end_next     = {end_touched, end_loc};
    hold_entry   = {look_touched, look_loc};
    stay_entry   = {enter_touched, enter_loc};
    late_stay    = {late_touched, late_loc};
    lane_s2      = s2_valid & (s2_target == i_lane);
    ahead_s2     = s2_valid & (s2_target == ahead_pos);

    if (s2_valid & (s2_target == i_end))
      end_next = result_entry;
    if (s2_valid & (s2_target == s0_target))
      hold_entry = result_entry;
    if (s2_valid & (s2_target == enter_pos))
      stay_entry = result_entry;
    if (s2_valid & (s2_target == late_pos))
      late_stay = result_entry;

    lane_cap  = 1'b0;
    ahead_cap = 1'b0;
    for (int i = 0; i < 2; i++) begin
      lane_cap  = lane_cap  | (cap_take[i] & (cap_pos[i] == i_lane));
      ahead_cap = ahead_cap | (cap_take[i] & (cap_pos[i] == ahead_pos));
      if (cap_take[i] & (cap_pos[i] == i_end))
        end_next[8] = 1'b0;
      if (cap_take[i] & (cap_pos[i] == s0_target))
        hold_entry[8] = 1'b0;
      if (cap_take[i] & (cap_pos[i] == enter_pos))
        stay_entry[8] = 1'b0;
    end

    lane_pend  = loc_pending & (loc_target == i_lane);
    ahead_pend = loc_pending & (loc_target == ahead_pos);
    lane_use   = s0_accept & !i_clamp & !lane_s2;
    ahead_use  = advance & !ahead_s2;

    lane_rest  = lane_s2 ? {result_touched & !lane_cap, result_loc} :
                 lane_pend ? {1'b0, loc_value} : 9'd0;
    ahead_rest = ahead_s2 ? {result_touched & !ahead_cap, result_loc} :
                 ahead_pend ? {1'b0, loc_value} : 9'd0;

    look_next  = (s0_accept ? (i_clamp ? end_next : lane_rest) : hold_entry) |
                 ({lane_table[8] & !lane_cap & lane_use,
                   lane_table[7:0] & {8{lane_use & !lane_pend}}});
    enter_next = advance ? late_stay : stay_entry;
    late_next  = (advance ? ahead_rest : late_stay) |
                 ({ahead_table[8] & !ahead_cap & ahead_use,
                   ahead_table[7:0] & {8{ahead_use & !ahead_pend}}});

    lead_loc     = ahead_pend ? loc_value : ahead_table[7:0];
    lead_touched = ahead_table[8] & !ahead_s2 & !ahead_cap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | flush) begin
      look_touched  <= 1'b0;
      enter_touched <= 1'b0;
      late_touched  <= 1'b0;
      end_touched   <= 1'b0;
    end else begin
      look_touched  <= look_next[8];
      enter_touched <= enter_next[8];
      late_touched  <= late_next[8];
      end_touched   <= end_next[8];
    end
    look_loc  <= look_next[7:0];
    enter_loc <= enter_next[7:0];
    late_loc  <= late_next[7:0];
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
        if (cap_take[i])
          tab_touched[cap_pos[i]] <= 1'b0;
      end
      if (s2_valid)
        tab_touched[s2_target] <= result_touched;
    end
  end

  // The location is written a cycle after its write-back, from registers,
  // because the row is chosen late in the cycle. It is written for every
  // write-back, so the late advance stays out of the enables. A list that
  // enters the window instead is marked untouched, and the location of an
  // untouched entry is never used.
  always_ff @(posedge clk) begin
    if (!rst_n)
      loc_pending <= 1'b0;
    else
      loc_pending <= wb_need;
    loc_target <= s2_target;
    loc_value  <= result_loc;
  end

  always_ff @(posedge clk) begin
    if (loc_pending)
      tab_loc[loc_target] <= loc_value;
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
        if (cap_take[i] & (cap_loc[i][7:6] == 2'(g))) begin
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
