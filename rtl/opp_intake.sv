// ==========================================================================
// opp_intake.sv
// Candidate skid buffer, lane checks and issue register
// ==========================================================================

module opp_intake
  import opp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // candidate link
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [124:0] cand_data,
  input  logic         prices_loaded,

  // stage I, towards pricing
  output logic         i_advance,
  output logic         i_final,
  output logic         i_last,
  output logic [7:0]   i_byte,
  output logic [5:0]   i_ml_code,
  output logic         i_clamp,
  output logic [5:0]   i_room_code,
  output logic [4:0]   i_offset_code,
  output logic [7:0]   i_lane_target,
  output logic [15:0]  i_lane_high,
  output logic [15:0]  i_lane_low,
  output logic [7:0]   i_end_position,
  output logic         i_lane_ok,
  output logic         i_ending,
  output logic         malformed_seen,
  output logic         pricing_open_next,

  // stage S0 register
  input  logic         s0_go,
  output logic         s0_valid,
  output logic         s0_lane,
  output logic         s0_near,
  output logic         s0_final,
  output logic         s0_last,
  output logic [7:0]   s0_target,
  output logic [20:0]  s0_offset,
  output logic [7:0]   s0_length,

  output logic         empty
);

  // ------------------------------------------------------------------------
  // Skid buffer, two entries
  // ------------------------------------------------------------------------
  // Each entry also holds the match length code and the offset code of its
  // four lanes, worked out on the way in.
  logic         head_valid;
  logic [124:0] head;
  logic [43:0]  head_codes;
  logic         tail_valid;
  logic [124:0] tail;
  logic [43:0]  tail_codes;
  logic [43:0]  cand_codes;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [1:0]   count;
  logic [1:0]   count_next;

  assign cand_ready = ready_q & prices_loaded;
  assign push       = cand_valid & cand_ready;
  assign count      = {1'b0, head_valid} + {1'b0, tail_valid};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid | push;
        tail_valid <= tail_valid & push;
      end else if (push) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
      ready_q <= (count_next != 2'd2);
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      cand_codes[11 * l +: 6]     = ml_code(cand_data[29 * l + 21 +: 8] - 8'd3);
      cand_codes[11 * l + 6 +: 5] = high_bit({1'b0, cand_data[29 * l +: 21]} + 22'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (tail_valid) begin
        head       <= tail;
        head_codes <= tail_codes;
      end else begin
        head       <= cand_data;
        head_codes <= cand_codes;
      end
      tail       <= cand_data;
      tail_codes <= cand_codes;
    end else if (push) begin
      if (head_valid) begin
        tail       <= cand_data;
        tail_codes <= cand_codes;
      end else begin
        head       <= cand_data;
        head_codes <= cand_codes;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lane selection
  // ------------------------------------------------------------------------
  logic [3:0]  done;
  logic [3:0]  offered;
  logic [3:0]  remaining;
  logic [3:0]  current;
  logic [20:0] offset;
  logic [7:0]  length;
  logic [5:0]  length_code;
  logic [4:0]  offset_code;
  logic        has_lane;
  logic        last;
  logic        accept;

  always_comb begin
    for (int l = 0; l < 4; l++)
      offered[l] = (head[29 * l + 21 +: 8] != 8'd0);
  end

  assign remaining = offered & ~done;
  assign current   = remaining & (~remaining + 4'd1);
  assign has_lane  = (remaining != 4'd0);
  assign last      = head[124];

  // The fields of the lane in stage I are kept in lane_fields, loaded with
  // the next lane of the head or the first lane of a new head, so the wide
  // lane select stays out of stage I. lane_target is its unclamped target,
  // and lane_clamp tells whether it passes the segment end.
  logic [7:0]  position;
  logic [39:0] lane_fields;
  logic [7:0]  lane_target;
  logic        lane_clamp;
  logic [8:0]  room;
  logic [8:0]  room_next;
  logic [39:0] head_next_lane;
  logic [39:0] tail_first_lane;
  logic [39:0] cand_first_lane;

  function automatic logic [39:0] pick_lane(input logic [124:0] entry,
                                            input logic [43:0]  codes,
                                            input logic [3:0]   mask);
    logic [39:0] fields;
    logic        found;
    fields = '0;
    found  = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (mask[l] & (entry[29 * l + 21 +: 8] != 8'd0) & !found) begin
        found  = 1'b1;
        fields = {codes[11 * l +: 11], entry[29 * l +: 29]};
      end
    end
    return fields;
  endfunction

  assign head_next_lane  = pick_lane(head, head_codes, ~(done | current));
  assign tail_first_lane = pick_lane(tail, tail_codes, 4'b1111);
  assign cand_first_lane = pick_lane(cand_data, cand_codes, 4'b1111);

  // The target is also kept as two one-hot nibbles, which address the
  // location table without a decoder. Each of the three targets is decoded
  // before the late choice between them.
  logic [7:0]  target_pop;
  logic [7:0]  target_step;
  logic [7:0]  target_push;
  logic [7:0]  target_next;
  logic [31:0] nibbles_next;
  logic [15:0] lane_high;
  logic [15:0] lane_low;

  function automatic logic [31:0] nibbles(input logic [7:0] value);
    return {16'(1 << value[7:4]), 16'(1 << value[3:0])};
  endfunction

  assign target_pop  = position + 8'd1 + (tail_valid ? tail_first_lane[28:21] : cand_first_lane[28:21]);
  assign target_step = position + head_next_lane[28:21];
  assign target_push = position + cand_first_lane[28:21];

  always_comb begin
    if (pop) begin
      target_next  = target_pop;
      nibbles_next = nibbles(target_pop);
    end else if (i_advance) begin
      target_next  = target_step;
      nibbles_next = nibbles(target_step);
    end else begin
      target_next  = target_push;
      nibbles_next = nibbles(target_push);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lane_fields <= tail_valid ? tail_first_lane : cand_first_lane;
      lane_clamp  <= ({1'b0, tail_valid ? tail_first_lane[28:21] : cand_first_lane[28:21]} > room_next);
    end else if (i_advance) begin
      lane_fields <= head_next_lane;
      lane_clamp  <= ({1'b0, head_next_lane[28:21]} > room);
    end else if (push & !head_valid) begin
      lane_fields <= cand_first_lane;
      lane_clamp  <= ({1'b0, cand_first_lane[28:21]} > room);
    end
    if (pop | i_advance | (push & !head_valid)) begin
      lane_target <= target_next;
      lane_high   <= nibbles_next[31:16];
      lane_low    <= nibbles_next[15:0];
    end
  end

  assign offset      = lane_fields[20:0];
  assign length      = lane_fields[28:21];
  assign length_code = lane_fields[34:29];
  assign offset_code = lane_fields[39:35];

  assign accept    = !s0_valid | s0_go;
  assign i_advance = head_valid & accept;
  assign i_final   = ((remaining & ~current) == 4'd0);
  assign pop       = i_advance & i_final;
  assign i_byte    = head[123:116];
  assign i_last    = last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= '0;
    else if (i_advance)
      done <= i_final ? 4'd0 : (done | current);
  end

  // ------------------------------------------------------------------------
  // Lane checks and clamp to the segment end
  // ------------------------------------------------------------------------
  // room is the distance to the segment end at end_position, 256 down to
  // 1, and room_code the match length code of a lane clamped to it.
  logic [7:0] end_position;
  logic [5:0] room_code;
  logic       clamp;
  logic [7:0] clamped;
  logic [7:0] target;
  logic       malformed;
  logic       lane_ok;

  assign malformed      = has_lane & ((length == 8'd1) | (length == 8'd2) | (offset == '0));
  assign clamp          = lane_clamp;
  assign clamped        = clamp ? room[7:0] : length;
  assign lane_ok        = has_lane & !malformed & !last & (clamped >= 8'd3);
  assign i_ml_code      = length_code;
  assign i_clamp        = clamp;
  assign i_room_code    = room_code;
  assign i_offset_code  = offset_code;
  assign i_lane_target  = lane_target;
  assign i_lane_high    = lane_high;
  assign i_lane_low     = lane_low;
  assign i_end_position = end_position;
  assign target         = clamp ? end_position : lane_target;
  assign i_lane_ok      = head_valid & lane_ok;
  assign i_ending       = head_valid & i_final;

  assign malformed_seen = i_advance & malformed;

  assign room_next = (last | (room == 9'd1)) ? 9'd256 : room - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position     <= '0;
      end_position <= '0;
      room         <= 9'd256;
      room_code    <= ml_code(8'd253);
    end else if (pop) begin
      position  <= position + 8'd1;
      room      <= room_next;
      room_code <= ml_code(8'(room_next - 9'd3));
      if (room_next == 9'd256)
        end_position <= position + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Block open for pricing
  // ------------------------------------------------------------------------
  // A SELECT may take effect only while no block has begun pricing, so the
  // next position after the last one is priced entirely with the new buffer.
  logic pricing_open;

  assign pricing_open_next = i_advance ? !(i_final & last) : pricing_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pricing_open <= 1'b0;
    else
      pricing_open <= pricing_open_next;
  end

  // ------------------------------------------------------------------------
  // Issue register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_lane  <= 1'b0;
      s0_final <= 1'b0;
      s0_last  <= 1'b0;
    end else if (accept) begin
      s0_valid <= head_valid;
      s0_lane  <= i_lane_ok;
      s0_final <= i_final;
      s0_last  <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (i_advance) begin
      s0_near   <= (clamped <= 8'd4);
      s0_target <= target;
      s0_offset <= offset;
      s0_length <= clamped;
    end
  end

  assign empty = !head_valid;

endmodule
