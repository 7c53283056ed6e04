// Lane group of one bank

module lcs_lane_group #(
  parameter int PARITY = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          sample_valid,
  input  logic          chip_valid,
  input  logic          chip_ok,
  input  logic [2:0]    pair,
  input  logic          restart,
  input  logic [23:0]   sample,
  input  logic [31:0]   chips,

  output logic [159:0]  sums
);

  logic [23:0]  sample_q;
  logic [1:0]   rotation [4];
  logic [3:0]   rotation_ok;
  logic         accumulate;
  logic         restart_q;
  logic [4:0]   probe;
  logic         lane_clk;

  // Pick this group's probe of the pair
  assign probe = {pair, 1'b0} + 5'(PARITY);

  // Register the sample and shift the chip stages
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_q <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid) begin
      rotation[0]    <= chips[2 * probe +: 2];
      rotation_ok[0] <= chip_ok;
      for (int stage = 1; stage < 4; stage++) begin
        rotation[stage]    <= rotation[stage - 1];
        rotation_ok[stage] <= rotation_ok[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= 1'b0;
      restart_q  <= 1'b0;
    end else begin
      accumulate <= sample_valid;
      restart_q  <= sample_valid && restart;
    end
  end

  // Clock the lanes only when they add, and always in reset
  lcs_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (accumulate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Lane j takes the chip of stage j, lag 4g + j
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lcs_lane u_lane (
      .clk        (lane_clk),
      .restart    (restart_q),
      .sample_i   (sample_q[11:0]),
      .sample_q   (sample_q[23:12]),
      .rotation   (rotation[lane]),
      .chip_ok    (rotation_ok[lane]),
      .sum_i      (sums[40 * lane +: 20]),
      .sum_q      (sums[40 * lane + 20 +: 20])
    );
  end

endmodule
