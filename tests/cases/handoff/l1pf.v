module l1pf (apb_clk,
    apb_pready,
    core_clk,
    l2_req_valid,
    lsu_addr);
 input apb_clk;
 output apb_pready;
 input core_clk;
 output l2_req_valid;
 input [1:0] lsu_addr;

 wire apb_pready_q;

 DFFHQNx1_ASAP7_75t_L \u_apb_regs.pready$_DFF_P_  (.CLK(apb_clk),
    .D(apb_pready_q),
    .QN(apb_pready));
endmodule
