module l1pf_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_enable,
  input  logic [2:0]  degree,

  input  logic        event_valid,
  input  logic [7:0]  event_key,
  input  logic [15:0] event_stride,
  input  logic [32:0] event_next,
  input  logic        alloc,
  output logic        match,

  input  logic        answer,
  input  logic        answer_advance,
  input  logic [32:0] answer_next,
  input  logic        accept,
  input  logic        useful,
  input  logic        unused,

  output logic        valid,
  output logic [2:0]  score,
  output logic [32:0] next_addr,
  output logic [15:0] stride,
  output logic        eligible
);

  logic [7:0] key;
  logic [2:0] ahead;
  logic       in_filter;
  logic       stale;

  logic       hit;
  logic       same_stride;
  logic       demand_step;
  logic       rebase;
  logic       advance;
  logic       update;
  logic       state_clk;

  assign match       = valid && (key == event_key);
  assign hit         = event_valid && match;
  assign same_stride = stride == event_stride;

  // A demand that finds lines ahead uses one of them. Otherwise the stream
  // restarts one stride past the demand, and a candidate still in the filter
  // is answered to an address the stream no longer holds, so it is ignored.
  assign demand_step = hit && same_stride && (ahead != 3'd0);
  assign rebase      = alloc || (hit && !demand_step);
  assign advance     = answer && answer_advance && !stale && !rebase;

  assign update = rst || alloc || hit || answer || accept || useful || unused;

  l1pf_clock_gate u_gate (
    .clk      (clk),
    .enable   (update),
    .scan_en  (scan_en),
    .gated_clk(state_clk)
  );

  // stream state
  always_ff @(posedge state_clk) begin
    if (rst) begin
      valid     <= 1'b0;
      ahead     <= 3'd0;
      score     <= 3'd0;
      in_filter <= 1'b0;
      stale     <= 1'b0;
    end else begin
      if (alloc)
        valid <= 1'b1;

      if (rebase)
        ahead <= 3'd0;
      else if (advance && !demand_step)
        ahead <= ahead + 3'd1;
      else if (demand_step && !advance)
        ahead <= ahead - 3'd1;

      if (alloc)
        score <= 3'd4;
      else if (useful && !unused && (score != 3'd7))
        score <= score + 3'd1;
      else if (unused && !useful && (score != 3'd0))
        score <= score - 3'd1;

      if (accept)
        in_filter <= 1'b1;
      else if (answer)
        in_filter <= 1'b0;

      if (accept)
        stale <= rebase;
      else if (answer)
        stale <= 1'b0;
      else if (rebase && in_filter)
        stale <= 1'b1;
    end
  end

  always_ff @(posedge state_clk) begin
    if (alloc)
      key <= event_key;

    if (alloc || (hit && !same_stride))
      stride <= event_stride;

    if (rebase)
      next_addr <= event_next;
    else if (advance)
      next_addr <= answer_next;
  end

  assign eligible = cfg_enable && valid && !in_filter && (ahead < degree);

endmodule
