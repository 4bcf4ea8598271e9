// ==========================================================================
// opp_sequencer.sv
// Parser power sequencer on the core clock
// ==========================================================================

module opp_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_req,
  input  logic drained,
  output logic isolation_n,
  output logic clock_on,
  output logic core_rst_n,
  output logic pwr_ack,
  output logic core_off,
  output logic draining
);

  typedef enum logic [3:0] {
    OFF,
    UP_RESET,
    UP_ISOLATE,
    UP_ACK,
    ON,
    DRAIN,
    DOWN_CLOCK,
    DOWN_RESET,
    DOWN_ACK
  } state_t;

  state_t     state;
  logic [3:0] count;

  // ------------------------------------------------------------------------
  // State and outputs
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= OFF;
      count       <= '0;
      isolation_n <= 1'b0;
      clock_on    <= 1'b0;
      core_rst_n  <= 1'b0;
      pwr_ack     <= 1'b1;
      core_off    <= 1'b1;
      draining    <= 1'b0;
    end else begin
      unique case (state)

        // Power-up
        OFF: begin
          if (!pwr_req) begin
            state    <= UP_RESET;
            clock_on <= 1'b1;
            count    <= '0;
          end
        end
        UP_RESET: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state      <= UP_ISOLATE;
            core_rst_n <= 1'b1;
          end
        end
        UP_ISOLATE: begin
          state       <= UP_ACK;
          isolation_n <= 1'b1;
        end
        UP_ACK: begin
          state    <= ON;
          pwr_ack  <= 1'b0;
          core_off <= 1'b0;
        end

        // Running
        ON: begin
          if (pwr_req) begin
            state    <= DRAIN;
            draining <= 1'b1;
          end
        end
        DRAIN: begin
          if (!pwr_req) begin
            state    <= ON;
            draining <= 1'b0;
          end else if (drained) begin
            state       <= DOWN_CLOCK;
            draining    <= 1'b0;
            isolation_n <= 1'b0;
            core_off    <= 1'b1;
          end
        end

        // Power-down
        DOWN_CLOCK: begin
          state    <= DOWN_RESET;
          clock_on <= 1'b0;
        end
        DOWN_RESET: begin
          state      <= DOWN_ACK;
          core_rst_n <= 1'b0;
        end
        DOWN_ACK: begin
          state   <= OFF;
          pwr_ack <= 1'b1;
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

endmodule
