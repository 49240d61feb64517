module l1pf (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire tie_low;

 BUFx2_ASAP7_75t_R u_buffer (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_R u_inverter (.A(n1),
    .Y(y));
 AND2x2_ASAP7_75t_R spare_and (.A(tie_low),
    .B(tie_low),
    .Y(n2));
 TIELOx1_ASAP7_75t_R spare_tie (.L(tie_low));
endmodule
