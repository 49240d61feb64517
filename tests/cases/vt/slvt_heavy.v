// three of four cells are SLVT, over the 28% limit, and one flop is RVT
module slvt_heavy (a, b, clk, y);
  input a, b, clk;
  output y;
  wire n1, n2, n3;
  NAND2xp33_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u4 (.CLK(clk), .D(n3), .QN(y));
endmodule
