// ==========================================================================
// opp_pricing.sv
// Price tables and the new arrivals of a lane
// ==========================================================================

module opp_pricing
  import opp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // price writes, never to the active buffer
  input  logic        lit_we,
  input  logic        lit_buffer,
  input  logic [7:0]  lit_index,
  input  logic [15:0] lit_data,
  input  logic        code_we,
  input  logic        code_buffer,
  input  logic [6:0]  code_index,
  input  logic [11:0] code_data,
  input  logic        active,

  // stage I
  input  logic        i_valid,
  input  logic        i_advance,
  input  logic        i_final,
  input  logic [7:0]  i_byte,
  input  logic [5:0]  i_ml_code,
  input  logic        i_clamp,
  input  logic [5:0]  i_room_code,
  input  logic [4:0]  i_offset_code,

  // stage S0
  input  list_t       source,
  input  code_list_t  source_codes,
  input  logic        s0_lane,
  input  logic [20:0] s0_offset,
  input  logic [7:0]  s0_length,
  output logic [2:0][15:0] lit_choice,
  output logic [2:0]  lit_pick,

  // stage S1
  output list_t       s1_fresh
);

  // ------------------------------------------------------------------------
  // Literal price memories
  // ------------------------------------------------------------------------
  logic        lit_read;
  logic [1:0]  lit_write;
  logic [1:0]  lit_select;
  logic [7:0]  lit_addr  [2];
  logic [31:0] lit_rdata [2];

  // The byte of a final slot is read in every cycle it waits in stage I, so
  // the enable does not hang on the stall logic. The price is kept in
  // lit_held for a final slot that waits in S0 after its first cycle.
  assign lit_read = i_valid & i_final;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lit_write[b]  = lit_we & (lit_buffer == 1'(b));
      lit_select[b] = lit_write[b] | (lit_read & (active == 1'(b)));
      lit_addr[b]   = lit_write[b] ? lit_index : i_byte;
    end
  end

  opp_sram_256x32 u_litp0 (
    .clk   (clk),
    .ce    (lit_select[0]),
    .we    (lit_write[0]),
    .addr  (lit_addr[0]),
    .wdata ({16'd0, lit_data}),
    .rdata (lit_rdata[0])
  );

  opp_sram_256x32 u_litp1 (
    .clk   (clk),
    .ce    (lit_select[1]),
    .we    (lit_write[1]),
    .addr  (lit_addr[1]),
    .wdata ({16'd0, lit_data}),
    .rdata (lit_rdata[1])
  );

  // ------------------------------------------------------------------------
  // Code price tables, two buffers
  // ------------------------------------------------------------------------
  logic [11:0] llt [2][LL_CODES];
  logic [11:0] mlt [2][ML_CODES];
  logic [11:0] oft [2][OF_CODES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < LL_CODES; c++)
          llt[b][c] <= '0;
        for (int c = 0; c < ML_CODES; c++)
          mlt[b][c] <= '0;
        for (int c = 0; c < OF_CODES; c++)
          oft[b][c] <= '0;
      end
    end else if (code_we) begin
      for (int c = 0; c < LL_CODES; c++) begin
        if (code_index == 7'(c))
          llt[code_buffer][c] <= code_data;
      end
      for (int c = 0; c < ML_CODES; c++) begin
        if (code_index == 7'(c + LL_CODES))
          mlt[code_buffer][c] <= code_data;
      end
      for (int c = 0; c < OF_CODES; c++) begin
        if (code_index == 7'(c + LL_CODES + ML_CODES))
          oft[code_buffer][c] <= code_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stage I: match length and offset prices
  // ------------------------------------------------------------------------
  logic [11:0]         rep1_entry;
  logic [11:0]         rep23_entry;
  logic [ML_CODES-1:0] lane_hot;
  logic [ML_CODES-1:0] room_hot;
  logic [OF_CODES-1:0] offset_hot;
  logic [11:0]         lane_side   [2];
  logic [11:0]         room_side   [2];
  logic [11:0]         offset_side [2];
  logic [11:0]         lane_entry;
  logic [11:0]         room_entry;
  logic [11:0]         offset_entry;
  logic [11:0]         match_entry;
  logic [2:0]          match_bits;
  logic [13:0]         mo_new;
  logic [13:0]         mo_rep1;
  logic [13:0]         mo_rep23;

  // The codes come from the intake, worked out before the lane is chosen.
  // The tables are read through one-hot selects, and the price of a lane
  // clamped to the segment end is looked up beside that of the lane, so
  // neither the wide select nor the clamp waits for the other. Both buffers
  // are read, and active picks between the two entries last, so it drives
  // a few selects instead of every table bit.
  always_comb begin
    for (int c = 0; c < ML_CODES; c++) begin
      lane_hot[c] = (i_ml_code == 6'(c));
      room_hot[c] = (i_room_code == 6'(c));
    end
    for (int c = 0; c < OF_CODES; c++)
      offset_hot[c] = (i_offset_code == 5'(c));

    for (int b = 0; b < 2; b++) begin
      lane_side[b]   = '0;
      room_side[b]   = '0;
      offset_side[b] = '0;
      for (int c = 0; c < ML_CODES; c++) begin
        lane_side[b] = lane_side[b] | (mlt[b][c] & {12{lane_hot[c]}});
        room_side[b] = room_side[b] | (mlt[b][c] & {12{room_hot[c]}});
      end
      for (int c = 0; c < OF_CODES; c++)
        offset_side[b] = offset_side[b] | (oft[b][c] & {12{offset_hot[c]}});
    end

    lane_entry   = active ? lane_side[1] : lane_side[0];
    room_entry   = active ? room_side[1] : room_side[0];
    offset_entry = active ? offset_side[1] : offset_side[0];
    rep1_entry   = oft[active][0];
    rep23_entry  = oft[active][1];
  end

  // Each sum is written as one expression, so synthesis builds a single
  // carry-save tree with the extra bits as their own operand.
  assign match_entry      = i_clamp ? room_entry : lane_entry;
  assign match_bits       = i_clamp ? ml_bits(i_room_code) : ml_bits(i_ml_code);
  assign mo_new           = {2'd0, match_entry} + {3'd0, match_bits, 8'd0} +
                            {2'd0, offset_entry} + {1'b0, i_offset_code, 8'd0};
  assign mo_rep1          = {2'd0, match_entry} + {3'd0, match_bits, 8'd0} + {2'd0, rep1_entry};
  assign mo_rep23         = {2'd0, match_entry} + {3'd0, match_bits, 8'd0} + {2'd0, rep23_entry} + 14'd256;

  // ------------------------------------------------------------------------
  // Stage S0 registers
  // ------------------------------------------------------------------------
  logic [13:0] s0_mo_new;
  logic [13:0] s0_mo_rep1;
  logic [13:0] s0_mo_rep23;
  logic        s0_buffer;
  logic        s0_first;
  logic [15:0] lit_held;
  logic [15:0] lit_fresh;

  // The price select is registered one-hot, so the memory data passes a
  // single AND-OR level on its way into the literal merge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_first <= 1'b0;
      lit_pick <= 3'b100;
    end else begin
      s0_first <= i_advance;
      lit_pick <= {!i_advance, i_advance & active, i_advance & !active};
    end
  end

  always_ff @(posedge clk) begin
    if (s0_first)
      lit_held <= lit_fresh;
  end

  always_ff @(posedge clk) begin
    if (i_advance) begin
      s0_mo_new   <= mo_new;
      s0_mo_rep1  <= mo_rep1;
      s0_mo_rep23 <= mo_rep23;
      s0_buffer   <= active;
    end
  end

  // The literal merge selects the price itself, next to each of its
  // comparators, so the memory data is not first gathered onto one net.
  assign lit_fresh  = (lit_rdata[0][15:0] & {16{lit_pick[0]}}) |
                      (lit_rdata[1][15:0] & {16{lit_pick[1]}});
  assign lit_choice = {lit_held, lit_rdata[1][15:0], lit_rdata[0][15:0]};

  // ------------------------------------------------------------------------
  // Stage S0: new arrivals of the lane
  // ------------------------------------------------------------------------
  list_t       fresh;

  always_comb begin
    for (int j = 0; j < K; j++) begin
      logic [5:0]  code;
      logic [11:0] ll_side [2];
      logic [11:0] ll_entry;
      logic [13:0] mo;
      logic        rep0_hit;
      logic        rep1_hit;
      logic        rep2_hit;

      code     = source_codes[j];
      for (int b = 0; b < 2; b++) begin
        ll_side[b] = '0;
        for (int c = 0; c < LL_CODES; c++)
          ll_side[b] = ll_side[b] | (llt[b][c] & {12{code == 6'(c)}});
      end
      ll_entry = s0_buffer ? ll_side[1] : ll_side[0];
      rep0_hit = (s0_offset == source[j].rep0);
      rep1_hit = (s0_offset == source[j].rep1);
      rep2_hit = (s0_offset == source[j].rep2);

      if (rep0_hit)
        mo = s0_mo_rep1;
      else if (rep1_hit | rep2_hit)
        mo = s0_mo_rep23;
      else
        mo = s0_mo_new;

      fresh[j].valid  = source[j].valid & s0_lane;
      fresh[j].cost   = source[j].cost + {12'd0, ll_entry} + {11'd0, ll_bits(code), 8'd0} + {10'd0, mo};
      fresh[j].litrun = '0;
      fresh[j].mlen   = s0_length;
      fresh[j].link   = 2'(j);

      if (rep0_hit) begin
        fresh[j].rep0 = source[j].rep0;
        fresh[j].rep1 = source[j].rep1;
        fresh[j].rep2 = source[j].rep2;
      end else if (rep1_hit) begin
        fresh[j].rep0 = source[j].rep1;
        fresh[j].rep1 = source[j].rep0;
        fresh[j].rep2 = source[j].rep2;
      end else if (rep2_hit) begin
        fresh[j].rep0 = source[j].rep2;
        fresh[j].rep1 = source[j].rep0;
        fresh[j].rep2 = source[j].rep1;
      end else begin
        fresh[j].rep0 = s0_offset;
        fresh[j].rep1 = source[j].rep0;
        fresh[j].rep2 = source[j].rep1;
      end
    end
  end

  // S1 is empty after a stall in S0, so the new records load every cycle.
  always_ff @(posedge clk) begin
    s1_fresh <= fresh;
  end

endmodule
