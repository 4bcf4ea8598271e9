// ==========================================================================
// opp_seq_port.sv
// East sequence port register, two-entry skid buffer
// ==========================================================================

module opp_seq_port (
  input  logic        clk,
  input  logic        rst_n,

  // Parser side, valid already clamped
  input  logic        core_valid,
  output logic        core_ready,
  input  logic [47:0] core_data,

  // East port
  output logic        seq_valid,
  input  logic        seq_ready,
  output logic [47:0] seq_data,

  output logic        empty
);

  logic        push;
  logic        pop;
  logic        skid_valid;
  logic [47:0] skid_data;

  assign core_ready = !skid_valid;

  assign push = core_valid && core_ready;
  assign pop  = seq_valid && seq_ready;

  assign empty = !seq_valid && !skid_valid;

  // Parser data is taken only under the clamped valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid  <= 1'b0;
      seq_data   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      if (!seq_valid || pop) begin
        if (skid_valid) begin
          seq_valid  <= 1'b1;
          seq_data   <= skid_data;
          skid_valid <= 1'b0;
        end else begin
          seq_valid <= push;
          if (push) begin
            seq_data <= core_data;
          end
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data  <= core_data;
      end
    end
  end

endmodule
