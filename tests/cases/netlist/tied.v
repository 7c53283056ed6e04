// Register bank whose second clock gate has its enable tied high
module lcs_case(core_clk, scan_en, enable, d, q, ready);
  input core_clk;
  input scan_en;
  input [1:0] enable;
  input [3:0] d;
  output [3:0] q;
  output ready;
  wire gated_0;
  wire gated_1;
  wire gated_1_buffered;
  wire gated_1_inverted;
  wire [3:0] stage;
  wire \u_bank.sum[0] ;
  wire ready_q;
  wire tied_high;

  ICGx1_ASAP7_75t_R \u_bank.clockgate$_0 (.CLK(core_clk), .ENA(enable[0]), .SE(scan_en), .GCLK(gated_0));
  ICGx1_ASAP7_75t_SL clockgate_1 (.CLK(core_clk), .ENA(tied_high), .SE(scan_en), .GCLK(gated_1));
  TIEHIx1_ASAP7_75t_R tie_high (.H(tied_high));
  BUFx4_ASAP7_75t_R clock_buffer (.A(gated_1), .Y(gated_1_buffered));
  CKINVDCx5p33_ASAP7_75t_R clock_inverter (.A(gated_1_buffered), .Y(gated_1_inverted));

  DFFHQNx1_ASAP7_75t_R \u_bank.stage[0]$_DFFE_PP_  (.CLK(gated_0), .D(d[0]), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R \u_bank.stage[1]$_DFFE_PP_  (.CLK(gated_0), .D(d[1]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_L \u_bank.stage[2]$_DFFE_PP_  (.CLK(gated_0), .D(d[2]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R \u_bank.stage[3]$_DFFE_PP_  (.CLK(gated_0), .D(d[3]), .QN(stage[3]));
  SDFHx1_ASAP7_75t_R \u_bank.hold[0]$_DFFE_PP_  (.CLK(gated_1_buffered), .D(stage[0]), .SE(scan_en), .SI(stage[3]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \u_bank.hold[1]$_DFFE_PP_  (.CLK(gated_1_buffered), .D(stage[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_SL \u_bank.hold[2]$_DFFE_PP_  (.CLK(gated_1_buffered), .D(stage[2]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \u_bank.hold[3]$_DFFE_PP_  (.CLK(gated_1_buffered), .D(stage[3]), .SE(scan_en), .SI(q[2]), .QN(q[3]));
  SDFLx1_ASAP7_75t_R \u_bank.low[0]$_DFFE_NP_  (.CLK(gated_1_inverted), .D(q[0]), .SE(scan_en), .SI(q[3]), .QN(\u_bank.sum[0] ));
  DFFHQNx1_ASAP7_75t_R \u_bank.low[1]$_DFFE_PP_  (.CLK(gated_1_inverted), .D(q[1]), .QN());
  DFFHQNx1_ASAP7_75t_R \u_bank.low[2]$_DFFE_PP_  (.CLK(gated_1_inverted), .D(q[2]), .QN());
  DFFHQNx1_ASAP7_75t_R \u_bank.low[3]$_DFFE_PP_  (.CLK(gated_1_inverted), .D(q[3]), .QN());
  DFFHQNx1_ASAP7_75t_R ready_q$_DFF_P_ (.CLK(core_clk), .D(\u_bank.sum[0] ), .QN(ready_q));

  INVx1_ASAP7_75t_R ready_inverter (.A(ready_q), .Y(ready));
  NAND2xp5_ASAP7_75t_SL gate_0 (.A(stage[0]), .B(stage[1]), .Y());
  NOR2xp33_ASAP7_75t_R gate_1 (.A(stage[2]), .B(stage[3]), .Y());
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  fakeram7_256x32 u_ram (.clk(core_clk), .addr_in({ d[3], d[2], d[1], d[0], 4'b0000 }), .rd_out());
endmodule
