module l1pf (core_clk, apb_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input apb_clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  SDFHx1_ASAP7_75t_L u_a0 (.CLK(core_clk), .D(d_u_a0), .SE(scan_en), .SI(scan_in[0]), .QN(q_u_a0));
  SDFHx1_ASAP7_75t_L u_a1 (.CLK(core_clk), .D(d_u_a1), .SE(scan_en), .SI(q_u_a0), .QN(q_u_a1));
  SDFHx1_ASAP7_75t_L u_a2 (.CLK(core_clk), .D(d_u_a2), .SE(scan_en), .SI(q_u_a1), .QN(q_u_a2));
  SDFHx1_ASAP7_75t_L u_a3 (.CLK(core_clk), .D(d_u_a3), .SE(scan_en), .SI(q_u_a2), .QN(q_u_a3));
  AND2x2_ASAP7_75t_R gate_0 (.A(q_u_a3), .B(scan_en), .Y(gated_0));
  BUFx2_ASAP7_75t_R output_0 (.A(gated_0), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L u_b0 (.CLK(apb_clk), .D(d_u_b0), .SE(scan_en), .SI(scan_in[1]), .QN(q_u_b0));
  SDFHx1_ASAP7_75t_L u_b1 (.CLK(apb_clk), .D(d_u_b1), .SE(scan_en), .SI(q_u_b0), .QN(q_u_b1));
  SDFHx1_ASAP7_75t_L u_b2 (.CLK(apb_clk), .D(d_u_b2), .SE(scan_en), .SI(q_u_b1), .QN(q_u_b2));
  SDFHx1_ASAP7_75t_L u_b3 (.CLK(apb_clk), .D(d_u_b3), .SE(scan_en), .SI(q_u_b2), .QN(q_u_b3));
  AND2x2_ASAP7_75t_R gate_1 (.A(q_u_b3), .B(scan_en), .Y(gated_1));
  BUFx2_ASAP7_75t_R output_1 (.A(gated_1), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L u_c0 (.CLK(core_clk), .D(d_u_c0), .SE(scan_en), .SI(scan_in[2]), .QN(q_u_c0));
  SDFHx1_ASAP7_75t_L u_c1 (.CLK(core_clk), .D(d_u_c1), .SE(scan_en), .SI(q_u_c0), .QN(q_u_c1));
  AND2x2_ASAP7_75t_R gate_2 (.A(q_u_c1), .B(scan_en), .Y(gated_2));
  BUFx2_ASAP7_75t_R output_2 (.A(gated_2), .Y(scan_out[2]));

endmodule
