module l1pf (core_clk, apb_clk, scan_in, scan_out);
 input core_clk;
 input apb_clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 BUFx4_ASAP7_75t_L clkbuf_leaf_1 (.A(core_clk),
    .Y(clk_1));
 BUFx4_ASAP7_75t_L clkbuf_leaf_2 (.A(core_clk),
    .Y(clk_2));
 BUFx4_ASAP7_75t_L clkbuf_apb (.A(apb_clk),
    .Y(clk_3));
 SDFHx1_ASAP7_75t_L \u_a.r$_DFF_P_  (.CLK(clk_1),
    .QN(n1),
    .D(n9),
    .SE(n8),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_L \u_b.r$_DFF_P_  (.CLK(clk_2),
    .QN(scan_out[0]),
    .D(n9),
    .SE(n8),
    .SI(n2));
 NAND2xp5_ASAP7_75t_R _100_ (.A(n1),
    .B(n2),
    .Y(n3));
 HB1xp67_ASAP7_75t_R hold2 (.A(n3),
    .Y(n4));
 NAND2xp5_ASAP7_75t_R _101_ (.A(n4),
    .B(n1),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_L _104_ (.CLK(clk_3),
    .QN(n6),
    .D(n5));
endmodule
