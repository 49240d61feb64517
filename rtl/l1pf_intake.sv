module l1pf_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,
  input  logic         cfg_enable,

  input  logic         lsu_valid,
  output logic         lsu_ready,
  input  logic [5:0]   lsu_warp,
  input  logic [31:0]  lsu_pc,
  input  logic [3:0]   lsu_mask,
  input  logic [131:0] lsu_addr,

  output logic         ev_inst_accepted,

  output logic         train_valid,
  output logic [5:0]   train_warp,
  output logic [32:0]  train_addr,
  output logic [6:0]   pw_index,
  output logic [12:0]  pw_tag,
  output logic [5:0]   iw_index,
  output logic [8:0]   iw_tag
);

  logic         port_valid;
  logic [5:0]   port_warp;
  logic [24:4]  port_pc;
  logic [3:0]   port_mask;
  logic [131:0] port_addr;
  logic [32:0]  lane_addr;
  logic         port_clk;
  logic         train_clk;

  // ready takes the value that rst takes at the same edge, so no transfer is taken in reset
  always_ff @(posedge clk) begin
    lsu_ready <= !rst_next;
  end

  // port register (I0)
  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= lsu_valid;
  end

  l1pf_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (lsu_valid),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_warp <= lsu_warp;
    port_pc   <= lsu_pc[24:4];
    port_mask <= lsu_mask;
    port_addr <= lsu_addr;
  end

  assign ev_inst_accepted = port_valid;

  // lowest active lane
  always_comb begin
    if (port_mask[0])
      lane_addr = port_addr[32:0];
    else if (port_mask[1])
      lane_addr = port_addr[65:33];
    else if (port_mask[2])
      lane_addr = port_addr[98:66];
    else
      lane_addr = port_addr[131:99];
  end

  // table indexes and tags (I1)
  always_ff @(posedge clk) begin
    if (rst)
      train_valid <= 1'b0;
    else
      train_valid <= port_valid && cfg_enable && (port_mask != 4'b0000);
  end

  l1pf_clock_gate u_train_gate (
    .clk      (clk),
    .enable   (port_valid),
    .scan_en  (scan_en),
    .gated_clk(train_clk)
  );

  always_ff @(posedge train_clk) begin
    train_warp <= port_warp;
    train_addr <= lane_addr;
    pw_index   <= {port_warp, ^port_pc[11:4]};
    pw_tag     <= port_pc[16:4];
    iw_index   <= port_pc[9:4] ^ port_pc[15:10];
    iw_tag     <= port_pc[24:16];
  end

endmodule
