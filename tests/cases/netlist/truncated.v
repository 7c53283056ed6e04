// Register bank cut off in the middle of an instance
module lcs_case(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire gated;
  ICGx1_ASAP7_75t_R clockgate (.CLK(core_clk), .ENA(d), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(gated), .D(d),
