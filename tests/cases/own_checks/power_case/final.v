module prach_lane (core_clk,
    flag_in,
    flag_out);
 input core_clk;
 input flag_in;
 output flag_out;

 wire flag_n;

 DFFHQNx1_ASAP7_75t_R \u_regs.flag$_DFF_P_  (.CLK(core_clk),
    .D(flag_in),
    .QN(flag_n));
 INVx1_ASAP7_75t_R _1_ (.A(flag_n),
    .Y(flag_out));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
