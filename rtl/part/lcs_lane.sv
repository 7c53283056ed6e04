// Correlator lane

module lcs_lane (
  input  logic                clk,
  input  logic                restart,
  input  logic [11:0]         sample_i,
  input  logic [11:0]         sample_q,
  input  logic [1:0]          rotation,
  input  logic                chip_ok,
  output logic signed [19:0]  sum_i,
  output logic signed [19:0]  sum_q
);

  logic [11:0]         pick_i;
  logic [11:0]         pick_q;
  logic                negate_i;
  logic                negate_q;
  logic signed [19:0]  addend_i;
  logic signed [19:0]  addend_q;
  logic                carry_i;
  logic                carry_q;
  logic signed [19:0]  base_i;
  logic signed [19:0]  base_q;

  // Rotate by the conjugate chip, a swap and a sign change
  assign pick_i   = rotation[0] ? sample_q : sample_i;
  assign pick_q   = rotation[0] ? sample_i : sample_q;
  assign negate_i = rotation[1];
  assign negate_q = rotation[1] ^ rotation[0];

  // Negate as the inverse plus a carry into the sum
  assign addend_i = chip_ok ? (20'($signed(pick_i)) ^ {20{negate_i}}) : 20'sd0;
  assign addend_q = chip_ok ? (20'($signed(pick_q)) ^ {20{negate_q}}) : 20'sd0;
  assign carry_i  = chip_ok && negate_i;
  assign carry_q  = chip_ok && negate_q;

  assign base_i = restart ? 20'sd0 : sum_i;
  assign base_q = restart ? 20'sd0 : sum_q;

  // The clock is gated by the group in the cycles that accumulate
  always_ff @(posedge clk) begin
    sum_i <= base_i + addend_i + 20'(carry_i);
    sum_q <= base_q + addend_q + 20'(carry_q);
  end

endmodule
