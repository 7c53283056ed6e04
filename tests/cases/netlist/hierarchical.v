// Register bank kept in two modules
module lcs_case_bank(clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .QN(q));
endmodule

module lcs_case(core_clk, d, q);
  input core_clk;
  input d;
  output q;
  lcs_case_bank u_bank (.clk(core_clk), .d(d), .q(q));
endmodule
