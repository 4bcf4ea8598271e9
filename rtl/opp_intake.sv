// ==========================================================================
// opp_intake.sv
// Candidate skid buffer, lane checks and issue register
// ==========================================================================

module opp_intake (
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
  output logic [7:0]   i_byte,
  output logic [20:0]  i_offset,
  output logic [7:0]   i_length,
  output logic [7:0]   i_target,
  output logic         i_accept,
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
  logic         head_valid;
  logic [124:0] head;
  logic         tail_valid;
  logic [124:0] tail;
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

  always_ff @(posedge clk) begin
    if (pop) begin
      if (tail_valid)
        head <= tail;
      else
        head <= cand_data;
      tail <= cand_data;
    end else if (push) begin
      if (head_valid)
        tail <= cand_data;
      else
        head <= cand_data;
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

  always_comb begin
    offset = '0;
    length = '0;
    for (int l = 0; l < 4; l++) begin
      if (current[l]) begin
        offset = offset | head[29 * l +: 21];
        length = length | head[29 * l + 21 +: 8];
      end
    end
  end

  assign accept    = !s0_valid | s0_go;
  assign i_advance = head_valid & accept;
  assign i_final   = ((remaining & ~current) == 4'd0);
  assign pop       = i_advance & i_final;
  assign i_byte    = head[123:116];

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= '0;
    else if (i_advance)
      done <= i_final ? 4'd0 : (done | current);
  end

  // ------------------------------------------------------------------------
  // Lane checks and clamp to the segment end
  // ------------------------------------------------------------------------
  logic [7:0] position;
  logic [7:0] relative;
  logic [8:0] room;
  logic [7:0] clamped;
  logic       malformed;
  logic       lane_ok;

  assign malformed = has_lane & ((length == 8'd1) | (length == 8'd2) | (offset == '0));
  assign room      = 9'd256 - {1'b0, relative};
  assign clamped   = ({1'b0, length} > room) ? room[7:0] : length;
  assign lane_ok   = has_lane & !malformed & !last & (clamped >= 8'd3);
  assign i_offset  = offset;
  assign i_length  = clamped;
  assign i_target  = position + clamped;
  assign i_accept  = accept;

  assign malformed_seen = i_advance & malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      relative <= '0;
    end else if (pop) begin
      position <= position + 8'd1;
      relative <= last ? 8'd0 : relative + 8'd1;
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
      s0_lane  <= head_valid & lane_ok;
      s0_final <= i_final;
      s0_last  <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (i_advance) begin
      s0_near   <= (clamped <= 8'd4);
      s0_target <= i_target;
      s0_offset <= offset;
      s0_length <= clamped;
    end
  end

  assign empty = !head_valid;

endmodule
