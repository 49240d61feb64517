module l1pf_filter
  import l1pf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 reset_next,

  // candidates from the stream engine (C0)
  input  logic                                 cand_valid,
  output logic                                 cand_ready,
  input  logic [ADDR_BITS-1:0]                 cand_addr,
  input  logic [STREAM_BITS-1:0]               cand_stream,

  // answers and replaced lines
  output logic                                 ans_valid,
  output logic [STREAM_BITS-1:0]               ans_stream,
  output logic [1:0]                           ans_code,
  output logic                                 unused_valid,
  output logic [STREAM_BITS-1:0]               unused_stream,

  // tag read port
  output logic                                 tag_request,
  output logic                                 tag_priority,
  output logic                                 tag_priority_next,
  output logic [SET_BITS-1:0]                  tag_set,
  input  logic                                 tag_grant,
  input  logic [NUM_WAYS-1:0][TAG_BITS-1:0]    read_tag,
  input  logic [NUM_WAYS-1:0][STREAM_BITS-1:0] read_stream,
  output logic [NUM_SETS-1:0]                  state_set_hot,
  input  logic [NUM_WAYS-1:0][1:0]             state,
  input  logic [WAY_BITS-1:0]                  pointer,

  // way reservation
  output logic                                 reserve,
  output logic [SET_BITS-1:0]                  reserve_set,
  output logic [WAY_BITS-1:0]                  reserve_way,
  output logic [NUM_WAYS-1:0]                  reserve_way_hot,
  output logic [TAG_BITS-1:0]                  reserve_tag,
  output logic [STREAM_BITS-1:0]               reserve_stream,

  // operation entering the probe compare stage
  input  logic                                 probe_next_valid,
  input  logic [1:0]                           probe_next_op,
  input  logic [SET_BITS-1:0]                  probe_next_set,
  input  logic                                 hit_held,

  // in-flight table
  output logic [ADDR_BITS-1:0]                 compare_addr,
  input  logic                                 compare_hit,
  input  logic [ID_BITS:0]                     free_count,
  input  logic [ID_BITS-1:0]                   free_id,
  output logic                                 alloc,
  output logic [ID_BITS-1:0]                   alloc_id,
  output logic [ADDR_BITS-1:0]                 alloc_addr,
  output logic [WAY_BITS-1:0]                  alloc_way,

  // L2 request port
  output logic                                 l2_req_valid,
  input  logic                                 l2_req_ready,
  output logic [ADDR_BITS-1:0]                 l2_req_addr,
  output logic [ID_BITS-1:0]                   l2_req_id,

  // counted events
  output logic                                 ev_request,
  output logic                                 ev_present
);

  logic [10:0]                          quiet_count;
  logic                                 quiet;
  logic                                 credit;

  logic                                 c1_valid;
  logic [ADDR_BITS-1:0]                 c1_addr;
  logic [STREAM_BITS-1:0]               c1_stream;
  logic                                 c1_lost;
  logic                                 c1_go;
  logic                                 c1_lose;
  logic                                 c1_take;

  logic                                 c2_valid;
  logic [ADDR_BITS-1:0]                 c2_addr;
  logic [STREAM_BITS-1:0]               c2_stream;
  logic [NUM_SETS-1:0]                  c2_set_hot;
  logic                                 c2_seen;
  logic                                 c2_fresh;
  logic [NUM_WAYS-1:0]                  c2_equal_held;
  logic [NUM_WAYS-1:0][STREAM_BITS-1:0] c2_stream_held;
  logic                                 c2_blocked;
  logic                                 c2_conflict;
  logic                                 c2_advance;
  logic [NUM_WAYS-1:0]                  tag_equal;
  logic [NUM_WAYS-1:0][STREAM_BITS-1:0] way_stream;
  logic [NUM_WAYS-1:0]                  match;
  logic                                 present;
  logic                                 victim_found;
  logic                                 victim_valid;
  logic [WAY_BITS-1:0]                  victim_way;
  logic [NUM_WAYS-1:0]                  victim_hot;
  logic                                 issue;

  logic                                 c3_valid;
  logic [ADDR_BITS-1:0]                 c3_addr;
  logic [ID_BITS-1:0]                   c3_id;
  logic                                 c3_spare_valid;
  logic [ADDR_BITS-1:0]                 c3_spare_addr;
  logic [ID_BITS-1:0]                   c3_spare_id;
  logic                                 c3_room;
  logic                                 c3_pop;

  // quiet period after a core reset
  always_ff @(posedge clk) begin
    if (reset)
      quiet_count <= '0;
    else if (quiet)
      quiet_count <= quiet_count + 1'b1;
  end

  assign quiet = quiet_count < 11'(QUIET_CYCLES);

  // C0. Every candidate in C1 or C2 is sure of an in-flight entry at C2.
  // Entries of C3 are already bound and counted in free_count.
  assign credit     = free_count > ((ID_BITS + 1)'(c1_valid) + (ID_BITS + 1)'(c2_valid));
  assign cand_ready = !quiet && credit && (!c1_valid || c1_go);
  assign c1_take    = cand_valid && cand_ready;

  // C1, tag read and in-flight compare
  assign tag_request  = c1_valid && (!c2_valid || c2_advance);
  assign tag_priority = c1_lost;
  assign tag_set      = c1_addr[SET_BITS-1:0];
  assign c1_go        = tag_request && tag_grant;
  assign c1_lose      = tag_request && !tag_grant;
  assign compare_addr = c1_addr;

  always_ff @(posedge clk) begin
    if (reset)
      c1_valid <= 1'b0;
    else if (c1_take)
      c1_valid <= 1'b1;
    else if (c1_go)
      c1_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (c1_take) begin
      c1_addr   <= cand_addr;
      c1_stream <= cand_stream;
    end
  end

  // A candidate refused the read port wins it at the next edge. C2 stays
  // free meanwhile, so the candidate always asks again then.
  assign tag_priority_next = c1_lose && !reset;

  always_ff @(posedge clk) begin
    c1_lost <= tag_priority_next;
  end

  // C2, tag compare, victim and binding. No decision is made while P2 holds
  // an operation on this set or a flush. The set compare is made a cycle
  // ahead, from the operation leaving P0 and the candidate staying in C2; a
  // candidate that reads the port at this edge meets no P2 lookup next.
  always_ff @(posedge clk) begin
    if (reset)
      c2_conflict <= 1'b0;
    else
      c2_conflict <= probe_next_valid && ((probe_next_op == OP_FLUSH) || (!c1_go && (probe_next_set == c2_addr[SET_BITS-1:0])));
  end

  // Nor is one made while a hit waits behind a fill beat, so no new request
  // is bound and the wait is bounded by the beats of the requests out.
  assign c2_blocked = c2_conflict || hit_held;
  assign c2_advance = c2_valid && c3_room && !c2_blocked;

  always_ff @(posedge clk) begin
    if (reset)
      c2_valid <= 1'b0;
    else if (c1_go)
      c2_valid <= 1'b1;
    else if (c2_advance)
      c2_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (c1_go) begin
      c2_addr   <= c1_addr;
      c2_stream <= c1_stream;
      c2_seen   <= compare_hit || (c2_valid && (c2_addr == c1_addr));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      if (c1_go)
        c2_set_hot[s] <= c1_addr[SET_BITS-1:0] == SET_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    c2_fresh <= c1_go;
  end

  // The tag words are on the port only in the cycle after the read, so a
  // candidate that waits in C2 keeps the compare result. Only C2 writes
  // tags, so the result stays true while it waits.
  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (c2_fresh) begin
        tag_equal[w]  = read_tag[w] == c2_addr[ADDR_BITS-1:SET_BITS];
        way_stream[w] = read_stream[w];
      end else begin
        tag_equal[w]  = c2_equal_held[w];
        way_stream[w] = c2_stream_held[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    c2_equal_held  <= tag_equal;
    c2_stream_held <= way_stream;
  end

  assign state_set_hot = c2_set_hot;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++)
      match[w] = (state[w] != LINE_INVALID) && tag_equal[w];
  end

  assign present = c2_seen || (|match);

  // victim: the first invalid way from the pointer, else the first valid one
  always_comb begin
    logic [WAY_BITS-1:0] way;
    victim_found = 1'b0;
    victim_valid = 1'b0;
    victim_way   = '0;
    for (int k = NUM_WAYS - 1; k >= 0; k--) begin
      way = pointer + WAY_BITS'(k);
      if (state[way] == LINE_VALID) begin
        victim_found = 1'b1;
        victim_valid = 1'b1;
        victim_way   = way;
      end
    end
    for (int k = NUM_WAYS - 1; k >= 0; k--) begin
      way = pointer + WAY_BITS'(k);
      if (state[way] == LINE_INVALID) begin
        victim_found = 1'b1;
        victim_valid = 1'b0;
        victim_way   = way;
      end
    end
    for (int w = 0; w < NUM_WAYS; w++)
      victim_hot[w] = victim_found && (victim_way == WAY_BITS'(w));
  end

  assign issue = c2_advance && !present && victim_found;

  assign reserve         = issue;
  assign reserve_set     = c2_addr[SET_BITS-1:0];
  assign reserve_way     = victim_way;
  assign reserve_way_hot = victim_hot;
  assign reserve_tag     = c2_addr[ADDR_BITS-1:SET_BITS];
  assign reserve_stream  = c2_stream;

  assign alloc      = issue;
  assign alloc_id   = free_id;
  assign alloc_addr = c2_addr;
  assign alloc_way  = victim_way;

  assign ans_valid    = c2_advance;
  assign ans_stream   = c2_stream;
  assign ans_code     = present ? ANSWER_PRESENT : (victim_found ? ANSWER_ISSUED : ANSWER_RETRY);
  assign ev_present   = c2_advance && present;
  assign unused_valid = issue && victim_valid;

  always_comb begin
    unused_stream = '0;
    for (int w = 0; w < NUM_WAYS; w++)
      unused_stream = unused_stream | (way_stream[w] & {STREAM_BITS{victim_hot[w]}});
  end

  // C3, the request register and one spare behind it. C2 needs room
  // before it binds, so its advance depends on registers only.
  assign c3_room = !c3_spare_valid;
  assign c3_pop  = c3_valid && l2_req_ready;

  always_ff @(posedge clk) begin
    if (reset_next)
      c3_valid <= 1'b0;
    else if (!c3_valid || c3_pop)
      c3_valid <= c3_spare_valid || issue;
  end

  always_ff @(posedge clk) begin
    if (reset)
      c3_spare_valid <= 1'b0;
    else if (!c3_valid || c3_pop)
      c3_spare_valid <= c3_spare_valid && issue;
    else if (issue)
      c3_spare_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!c3_valid || c3_pop) begin
      if (c3_spare_valid) begin
        c3_addr <= c3_spare_addr;
        c3_id   <= c3_spare_id;
      end else begin
        c3_addr <= c2_addr;
        c3_id   <= free_id;
      end
    end
  end

  // the spare takes every issued candidate, and its valid bit says whether
  // it is kept, so l2_req_ready stays off these enables
  always_ff @(posedge clk) begin
    if (issue) begin
      c3_spare_addr <= c2_addr;
      c3_spare_id   <= free_id;
    end
  end

  assign l2_req_valid = c3_valid;
  assign l2_req_addr  = c3_addr;
  assign l2_req_id    = c3_id;
  assign ev_request   = c3_pop;

endmodule
