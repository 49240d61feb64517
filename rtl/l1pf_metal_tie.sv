module l1pf_metal_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
