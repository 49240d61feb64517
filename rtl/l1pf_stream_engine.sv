module l1pf_stream_engine #(
  parameter int NUM_STREAMS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [5:0]  l1_missq_count,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_init_degree,
  input  logic [2:0]  cfg_max_degree,
  input  logic [2:0]  cfg_throttle_degree,
  input  logic [5:0]  cfg_missq_threshold,

  input  logic        pw_ev_valid,
  input  logic [6:0]  pw_ev_index,
  input  logic [32:0] pw_ev_addr,
  input  logic [15:0] pw_ev_stride,
  input  logic        iw_ev_valid,
  input  logic [5:0]  iw_ev_index,
  input  logic [32:0] iw_ev_addr,
  input  logic [13:0] iw_ev_stride,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [32:0] cand_addr,
  output logic [4:0]  cand_stream,

  input  logic        ans_valid,
  input  logic [4:0]  ans_stream,
  input  logic [1:0]  ans_code,
  input  logic        useful_valid,
  input  logic [4:0]  useful_stream,
  input  logic        unused_valid,
  input  logic [4:0]  unused_stream,

  output logic        ev_inst_trained,
  output logic        ev_stream_alloc
);

  localparam int N = NUM_STREAMS;

  localparam logic [1:0] ANSWER_ISSUED  = 2'd1;
  localparam logic [1:0] ANSWER_PRESENT = 2'd2;

  logic [7:0]   select_key;
  logic [15:0]  select_stride;
  logic [32:0]  select_next;
  logic [15:0]  iw_stride_wide;
  logic [32:0]  pw_next;
  logic [32:0]  iw_next;
  logic         event_valid;
  logic [7:0]   event_key;
  logic [15:0]  event_stride;
  logic [32:0]  event_next;

  logic         answer_valid;
  logic [4:0]   answer_stream;
  logic [1:0]   answer_code;
  logic         useful_event;
  logic [4:0]   useful_number;
  logic         unused_event;
  logic [4:0]   unused_number;

  logic [N-1:0] valid;
  logic [N-1:0] match;
  logic [N-1:0] eligible;
  logic [N-1:0] alloc;
  logic [N-1:0] victim;
  logic [N-1:0] answer;
  logic [N-1:0] issued;
  logic [N-1:0] useful;
  logic [N-1:0] unused;
  logic [N-1:0] accept;
  logic [2:0]   score     [N];
  logic [32:0]  next_addr [N];
  logic [15:0]  stride    [N];
  logic [3*N-1:0] degree;
  logic [3:0]   rank      [N];
  logic [N-1:0] no_better [N];

  logic         any_match;
  logic         answer_advance;
  logic [32:0]  answer_addr;
  logic [15:0]  answer_stride;
  logic [32:0]  answer_next;

  logic [N-1:0] offer;
  logic [4:0]   last_offer;
  logic [N-1:0] request;
  logic [N-1:0] above_last;
  logic [2*N-1:0] search;
  logic [2*N-1:0] search_seen;
  logic [2*N-1:0] search_first;
  logic [N-1:0] pick;
  logic [4:0]   pick_stream;
  logic [N-1:0] next_offer;
  logic         hold_offer;

  // event select: the per-warp event wins when both trainers fire (E0)
  assign iw_stride_wide = {{2{iw_ev_stride[13]}}, iw_ev_stride};
  assign pw_next        = pw_ev_addr + {{17{pw_ev_stride[15]}}, pw_ev_stride};
  assign iw_next        = iw_ev_addr + {{17{iw_stride_wide[15]}}, iw_stride_wide};

  always_comb begin
    if (pw_ev_valid) begin
      select_key    = {1'b0, pw_ev_index};
      select_stride = pw_ev_stride;
      select_next   = pw_next;
    end else begin
      select_key    = {2'b10, iw_ev_index};
      select_stride = iw_stride_wide;
      select_next   = iw_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      event_valid <= 1'b0;
    else
      event_valid <= pw_ev_valid || iw_ev_valid;
  end

  always_ff @(posedge clk) begin
    event_key    <= select_key;
    event_stride <= select_stride;
    event_next   <= select_next;
  end

  assign ev_inst_trained = event_valid;

  // filter answers and line outcomes, registered at the input
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      useful_event <= 1'b0;
      unused_event <= 1'b0;
    end else begin
      answer_valid <= ans_valid;
      useful_event <= useful_valid;
      unused_event <= unused_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_stream <= ans_stream;
    answer_code   <= ans_code;
    useful_number <= useful_stream;
    unused_number <= unused_stream;
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      answer[s] = answer_valid && (answer_stream == 5'(s));
      useful[s] = useful_event && (useful_number == 5'(s));
      unused[s] = unused_event && (unused_number == 5'(s));
    end
  end

  assign answer_advance = (answer_code == ANSWER_ISSUED) || (answer_code == ANSWER_PRESENT);
  assign issued         = answer & {N{answer_code == ANSWER_ISSUED}};

  // one adder serves the answered stream
  always_comb begin
    answer_addr   = '0;
    answer_stride = '0;
    for (int s = 0; s < N; s++) begin
      answer_addr   = answer_addr | ({33{answer[s]}} & next_addr[s]);
      answer_stride = answer_stride | ({16{answer[s]}} & stride[s]);
    end
  end

  assign answer_next = answer_addr + {{17{answer_stride[15]}}, answer_stride};

  // Victim: an invalid stream, else the lowest score, ties to the lower
  // index. Every pair is compared at once to keep this within the cycle.
  always_comb begin
    for (int s = 0; s < N; s++)
      rank[s] = valid[s] ? {1'b1, score[s]} : 4'd0;
    for (int s = 0; s < N; s++) begin
      for (int t = 0; t < N; t++) begin
        if (t > s)
          no_better[s][t] = rank[s] <= rank[t];
        else if (t < s)
          no_better[s][t] = rank[s] < rank[t];
        else
          no_better[s][t] = 1'b1;
      end
      victim[s] = &no_better[s];
    end
  end

  // match or allocate (E1)
  assign any_match = |match;
  assign alloc     = victim & {N{event_valid && !any_match}};

  always_ff @(posedge clk) begin
    if (rst)
      ev_stream_alloc <= 1'b0;
    else
      ev_stream_alloc <= event_valid && !any_match;
  end

  // streams
  for (genvar s = 0; s < N; s++) begin : g_stream
    l1pf_stream u_stream (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .cfg_enable    (cfg_enable),
      .degree        (degree[3*s +: 3]),
      .event_valid   (event_valid),
      .event_key     (event_key),
      .event_stride  (event_stride),
      .event_next    (event_next),
      .alloc         (alloc[s]),
      .match         (match[s]),
      .answer        (answer[s]),
      .answer_advance(answer_advance),
      .answer_next   (answer_next),
      .accept        (accept[s]),
      .useful        (useful[s]),
      .unused        (unused[s]),
      .valid         (valid[s]),
      .score         (score[s]),
      .next_addr     (next_addr[s]),
      .stride        (stride[s]),
      .eligible      (eligible[s])
    );
  end

  l1pf_throttle #(
    .NUM_STREAMS(N)
  ) u_throttle (
    .clk                (clk),
    .rst                (rst),
    .l1_missq_count     (l1_missq_count),
    .cfg_init_degree    (cfg_init_degree),
    .cfg_max_degree     (cfg_max_degree),
    .cfg_throttle_degree(cfg_throttle_degree),
    .cfg_missq_threshold(cfg_missq_threshold),
    .alloc              (alloc),
    .issued             (issued),
    .useful             (useful),
    .degree             (degree)
  );

  // candidate offered from a register, checked against the current state
  assign cand_valid  = |(offer & eligible);
  assign cand_stream = last_offer;
  assign accept      = offer & eligible & {N{cand_ready}};

  always_comb begin
    cand_addr = '0;
    for (int s = 0; s < N; s++)
      cand_addr = cand_addr | ({33{offer[s]}} & next_addr[s]);
  end

  // Round robin for the next offer. The stream on offer now is left out,
  // since it is either taken at this edge or held.
  assign request = eligible & ~offer;

  always_comb begin
    for (int s = 0; s < N; s++)
      above_last[s] = 5'(s) > last_offer;
    search      = {request, request & above_last};
    search_seen = search;
    for (int d = 1; d < 2 * N; d = d * 2)
      search_seen = search_seen | (search_seen << d);
    search_first = search & ~(search_seen << 1);
    pick         = search_first[N-1:0] | search_first[2*N-1:N];
    pick_stream  = '0;
    for (int s = 0; s < N; s++)
      pick_stream = pick_stream | ({5{pick[s]}} & 5'(s));
  end

  // an offer stays up until it is taken or its stream may no longer offer
  assign hold_offer = cand_valid && !cand_ready;
  assign next_offer = hold_offer ? offer : pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer      <= '0;
      last_offer <= '0;
    end else begin
      offer <= next_offer;
      if (!hold_offer && (|request))
        last_offer <= pick_stream;
    end
  end

endmodule
