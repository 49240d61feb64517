module SDFHx1_ASAP7_75t_L (CLK, D, SE, SI, QN);
  input CLK;
  input D;
  input SE;
  input SI;
  output QN;
endmodule

module AND2x2_ASAP7_75t_R (A, B, Y);
  input A;
  input B;
  output Y;
endmodule

module BUFx2_ASAP7_75t_R (A, Y);
  input A;
  output Y;
endmodule
