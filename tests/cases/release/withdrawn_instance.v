module l1pf_data_array (
  input  logic        clk,
  input  logic [7:0]  addr,
  input  logic        ce,
  input  logic        we,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  fakeram_256x128 u_bank (
    .clk(clk),
    .addr_in(addr),
    .ce_in(ce),
    .we_in(we),
    .wd_in(wd),
    .rd_out(rd)
  );

endmodule
