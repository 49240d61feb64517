module l1pf_probe
  import l1pf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 reset_next,
  input  logic                                 scan_en,

  // probe port (P0)
  input  logic                                 l1_probe_valid,
  output logic                                 l1_probe_ready,
  input  logic [1:0]                           l1_probe_op,
  input  logic [ADDR_BITS-1:0]                 l1_probe_addr,

  // tag read port (P1)
  output logic                                 tag_request,
  output logic [SET_BITS-1:0]                  tag_set,
  input  logic                                 tag_grant,
  input  logic                                 cand_priority_next,
  input  logic [NUM_WAYS-1:0][TAG_BITS-1:0]    read_tag,
  input  logic [NUM_WAYS-1:0][STREAM_BITS-1:0] read_stream,

  // compare stage (P2)
  output logic                                 next_valid,
  output logic [1:0]                           next_op,
  output logic [SET_BITS-1:0]                  next_set,
  output logic [SET_BITS-1:0]                  compare_set,
  output logic [NUM_SETS-1:0]                  compare_set_hot,
  input  logic [NUM_WAYS-1:0][1:0]             state,
  input  logic [NUM_WAYS-1:0]                  discard,
  input  logic                                 flush_drops,
  output logic                                 drain_mark,
  output logic [WAY_BITS-1:0]                  hit_way,
  output logic                                 invalidate,
  output logic [WAY_BITS-1:0]                  invalidate_way,
  output logic                                 flush,

  // response queue in the data array
  output logic                                 enqueue,
  output logic                                 enqueue_hit,
  input  logic [1:0]                           queue_count_next,

  // line used, and counted events
  output logic                                 useful_valid,
  output logic [STREAM_BITS-1:0]               useful_stream,
  output logic                                 ev_lookup,
  output logic                                 ev_hit,
  output logic                                 ev_late,
  output logic                                 ev_dropped
);

  logic                 accept;
  logic                 p0_valid;
  logic [1:0]           p0_op;
  logic [ADDR_BITS-1:0] p0_addr;
  logic                 p0_advance;
  logic                 p0_valid_next;
  logic                 p0_held;
  logic                 port_clk;
  logic                 taken_lookup;
  logic                 held_lookup;
  logic                 p2_lookup_next;
  logic [2:0]           queued_taken;
  logic [2:0]           queued_held;
  logic                 ready_taken;
  logic                 ready_held;

  logic                 p2_valid;
  logic [1:0]           p2_op;
  logic [ADDR_BITS-1:0] p2_addr;
  logic [NUM_SETS-1:0]  p2_set_hot;
  logic                 p2_lookup;
  logic [NUM_WAYS-1:0]  tag_equal;
  logic [NUM_WAYS-1:0]  valid_match;
  logic [NUM_WAYS-1:0]  pending_match;
  logic [NUM_WAYS-1:0]  live_match;
  logic [NUM_WAYS-1:0]  drop_match;
  logic                 hit;
  logic [WAY_BITS-1:0]  live_way;

  // P0, port register
  assign accept = l1_probe_valid && l1_probe_ready;

  always_ff @(posedge clk) begin
    if (reset)
      p0_valid <= 1'b0;
    else
      p0_valid <= p0_valid_next;
  end

  // the gate keeps the port's late valid off the register's data inputs
  l1pf_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    p0_op   <= l1_probe_op;
    p0_addr <= l1_probe_addr;
  end

  // P1, a flush needs no tag read
  assign tag_request = p0_valid && (p0_op != OP_FLUSH);
  assign tag_set     = p0_addr[SET_BITS-1:0];
  assign p0_advance  = p0_valid && ((p0_op == OP_FLUSH) || tag_grant);

  assign p0_held       = p0_valid && !p0_advance;
  assign p0_valid_next = accept || p0_held;

  // Ready counts the lookups that could still need a queue entry: those in
  // P1 and P2 and those queued. Three places cover the loop of a hit through
  // the registered ready, so hits alone drain a line every two cycles. Ready
  // also stays low while the probe in P1 will lose the read port to a
  // candidate, so the port register is free. Both outcomes are formed ahead
  // and the late accept only selects one, since an accepted operation always
  // finds P0 leaving or empty.
  assign taken_lookup   = (l1_probe_op != OP_INVALIDATE) && (l1_probe_op != OP_FLUSH);
  assign held_lookup    = p0_held && (p0_op != OP_INVALIDATE) && (p0_op != OP_FLUSH);
  assign p2_lookup_next = p0_advance && (p0_op != OP_INVALIDATE) && (p0_op != OP_FLUSH);
  assign queued_taken   = 3'(p2_lookup_next) + 3'(queue_count_next);
  assign queued_held    = 3'(held_lookup) + 3'(p2_lookup_next) + 3'(queue_count_next);

  assign ready_taken = !cand_priority_next && (queued_taken <= (taken_lookup ? 3'd1 : 3'd2));
  assign ready_held  = !(p0_held && cand_priority_next) && (queued_held <= 3'd2);

  always_ff @(posedge clk) begin
    l1_probe_ready <= !reset_next && (accept ? ready_taken : ready_held);
  end

  // P2, compare
  always_ff @(posedge clk) begin
    if (reset)
      p2_valid <= 1'b0;
    else
      p2_valid <= p0_advance;
  end

  always_ff @(posedge clk) begin
    if (p0_advance) begin
      p2_op   <= p0_op;
      p2_addr <= p0_addr;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      if (p0_advance)
        p2_set_hot[s] <= p0_addr[SET_BITS-1:0] == SET_BITS'(s);
    end
  end

  assign next_valid      = p0_advance;
  assign next_op         = p0_op;
  assign next_set        = p0_addr[SET_BITS-1:0];
  assign compare_set     = p2_addr[SET_BITS-1:0];
  assign compare_set_hot = p2_set_hot;
  assign p2_lookup       = p2_valid && (p2_op != OP_INVALIDATE) && (p2_op != OP_FLUSH);

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      tag_equal[w]     = read_tag[w] == p2_addr[ADDR_BITS-1:SET_BITS];
      valid_match[w]   = (state[w] == LINE_VALID) && tag_equal[w];
      pending_match[w] = (state[w] == LINE_PENDING) && tag_equal[w];
      live_match[w]    = (state[w] != LINE_INVALID) && tag_equal[w];
      drop_match[w]    = valid_match[w] || (pending_match[w] && !discard[w]);
    end
  end

  // C2 never leaves two live lines of one tag in a set, so one way matches
  always_comb begin
    hit      = |valid_match;
    hit_way  = '0;
    live_way = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (valid_match[w])
        hit_way = WAY_BITS'(w);
      if (live_match[w])
        live_way = WAY_BITS'(w);
    end
  end

  // A lookup that hits a valid line drains it. A pending or draining line
  // is answered as a miss.
  assign enqueue     = p2_lookup;
  assign enqueue_hit = hit;
  assign drain_mark  = p2_lookup && hit;

  assign invalidate     = p2_valid && (p2_op == OP_INVALIDATE) && (|live_match);
  assign invalidate_way = live_way;
  assign flush          = p2_valid && (p2_op == OP_FLUSH);

  assign useful_valid  = drain_mark;
  assign useful_stream = read_stream[hit_way];
  assign ev_lookup     = p2_lookup;
  assign ev_hit        = p2_lookup && hit;
  assign ev_late       = p2_lookup && (|pending_match);
  assign ev_dropped    = (p2_valid && (p2_op == OP_INVALIDATE) && (|drop_match)) || (flush && flush_drops);

endmodule
