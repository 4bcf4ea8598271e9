// ==========================================================================
// opp_literal_compare.sv
// Stored record against a literal step, carry-save
// ==========================================================================

module opp_literal_compare (
  input  logic             stored_valid,
  input  logic [23:0]      stored_cost,
  input  logic             source_valid,
  input  logic [23:0]      source_cost,
  input  logic [2:0][15:0] price_choice,
  input  logic [2:0]       price_pick,
  output logic             stored_ahead
);

  // Each comparator selects its own copy of the price, so the memory data
  // drives a few gates here instead of one net across the merge.
  logic [15:0] price;

  assign price = (price_choice[0] & {16{price_pick[0]}}) |
                 (price_choice[1] & {16{price_pick[1]}}) |
                 (price_choice[2] & {16{price_pick[2]}});

  // ------------------------------------------------------------------------
  // Carry-save sum of source + price + ~stored
  // ------------------------------------------------------------------------
  // stored <= source + price is bit 25 of source + price + ~stored + 1,
  // so the sum itself is never formed.
  logic [24:0] a;
  logic [24:0] b;
  logic [24:0] c;
  logic [24:0] sum;
  logic [24:0] carry;

  assign a     = {1'b0, source_cost};
  assign b     = {9'd0, price};
  assign c     = ~{1'b0, stored_cost};
  assign sum   = a ^ b ^ c;
  assign carry = (a & b) | (a & c) | (b & c);

  // ------------------------------------------------------------------------
  // Carry prefix
  // ------------------------------------------------------------------------
  // The +1 is the carry into bit 0. Bit 24 of sum is always 1 and bit 24
  // of carry always 0, so bit 25 is the carry out of bit 24.
  logic [24:0] generate_bits;
  logic [24:0] propagate_bits;

  always_comb begin
    for (int i = 0; i < 25; i++) begin
      logic shifted;
      shifted           = (i == 0) ? 1'b0 : carry[(i == 0) ? 0 : i - 1];
      generate_bits[i]  = sum[i] & shifted;
      propagate_bits[i] = sum[i] | shifted;
    end
    generate_bits[0] = propagate_bits[0];
    for (int d = 1; d < 25; d = 2 * d) begin
      for (int i = 24; i >= d; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - d];
      end
    end
  end

  assign stored_ahead = !source_valid | (stored_valid & generate_bits[24]);

endmodule
