// ==========================================================================
// opp_cand_port.sv
// West candidate port register, two-entry skid buffer
// ==========================================================================

module opp_cand_port (
  input  logic         clk,
  input  logic         rst_n,

  // West port
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [135:0] cand_data,

  // Sequencer
  input  logic         core_off,
  input  logic         draining,
  output logic         empty,

  // Parser side, ready already clamped
  output logic         core_valid,
  input  logic         core_ready,
  output logic [135:0] core_data
);

  localparam int LAST = 124;

  logic         accept;
  logic         pop;
  logic         block_open;
  logic         block_open_next;
  logic         intake_open;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [135:0] skid_data;

  assign accept = cand_valid && cand_ready;
  assign pop    = core_valid && core_ready;

  // ------------------------------------------------------------------------
  // Block tracking and intake
  // ------------------------------------------------------------------------

  assign block_open_next = accept ? !cand_data[LAST] : block_open;

  // A drain lets an open block finish before the port closes
  assign intake_open = !core_off && (!draining || block_open_next);

  assign skid_valid_next = (core_valid && !pop) && (skid_valid || accept);

  assign empty = !block_open && !cand_ready && !core_valid && !skid_valid;

  // ------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------

  // cand_ready is a register, so it also needs the parser to have been ready
  // in the previous cycle. This keeps the port closed while the parser holds
  // its own ready low (prices not loaded, reset, isolation).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      cand_ready <= 1'b0;
      core_valid <= 1'b0;
      core_data  <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      block_open <= block_open_next;
      cand_ready <= intake_open && core_ready && !skid_valid_next;

      if (!core_valid || pop) begin
        if (skid_valid) begin
          core_valid <= 1'b1;
          core_data  <= skid_data;
          skid_valid <= 1'b0;
        end else begin
          core_valid <= accept;
          if (accept) begin
            core_data <= cand_data;
          end
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
        skid_data  <= cand_data;
      end
    end
  end

endmodule
