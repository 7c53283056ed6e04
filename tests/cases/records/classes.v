module lcs_top (core_clk, scan_in, scan_out);
 input core_clk;
 input scan_in;
 output scan_out;
 wire n1;
 wire n2;
 wire n3;
 wire \u_seq.q ;
 wire spare_03_tie_lo;

 DFFHQNx1_ASAP7_75t_R \u_seq.q$_DFF_P_  (.CLK(n1),
    .D(n2),
    .QN(\u_seq.q ));
 NAND2x1_ASAP7_75t_R \u_seq._12_  (.A(\u_seq.q ),
    .B(n3),
    .Y(n2));
 BUFx12_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold12 (.A(n3),
    .Y(n3));
 BUFx2_ASAP7_75t_R load_slew7 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R load_slew8 (.A(n2),
    .Y(n3));
 BUFx3_ASAP7_75t_R rebuffer4 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in),
    .Y(n3));
 BUFx2_ASAP7_75t_R scan_out_buffer3 (.A(n3),
    .Y(scan_out));
 INVx1_ASAP7_75t_R spare_03_inv_0 (.A(spare_03_tie_lo),
    .Y());
 TIELOx1_ASAP7_75t_R spare_03_tie (.L(spare_03_tie_lo));
 fakeram7_256x32 \u_delay_line.u_ram.u_mem  (.clk(n1));
 lcs_part u_part0 (.core_clk(n1));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
