module buffer_tb;

  import l1pf_pkg::*;

  localparam real CORE_HALF = 0.5555;
  localparam real APB_HALF  = 5.0;

  localparam int EXPECT_ANY  = 0;
  localparam int EXPECT_HIT  = 1;
  localparam int EXPECT_MISS = 2;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         l1_probe_valid = 1'b0;
  logic         l1_probe_ready;
  logic [1:0]   l1_probe_op = '0;
  logic [32:0]  l1_probe_addr = '0;
  logic         l1_fill_valid;
  logic         l1_fill_hit;
  logic         l1_fill_beat;
  logic [511:0] l1_fill_data;

  logic         l2_req_valid;
  logic         l2_req_ready = 1'b0;
  logic [32:0]  l2_req_addr;
  logic [4:0]   l2_req_id;
  logic         l2_fill_valid = 1'b0;
  logic         l2_fill_ready;
  logic [4:0]   l2_fill_id = '0;
  logic         l2_fill_beat = 1'b0;
  logic [511:0] l2_fill_data = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         lsu_ready;
  logic [8:0]   scan_out;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  l1pf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .lsu_valid     (1'b0),
    .lsu_ready     (lsu_ready),
    .lsu_warp      (6'd0),
    .lsu_pc        (32'd0),
    .lsu_mask      (4'd0),
    .lsu_addr      (132'd0),
    .l1_probe_valid(l1_probe_valid),
    .l1_probe_ready(l1_probe_ready),
    .l1_probe_op   (l1_probe_op),
    .l1_probe_addr (l1_probe_addr),
    .l1_fill_valid (l1_fill_valid),
    .l1_fill_hit   (l1_fill_hit),
    .l1_fill_beat  (l1_fill_beat),
    .l1_fill_data  (l1_fill_data),
    .l1_missq_count(6'd0),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // bench state
  int    cycle = 0;
  int    errors = 0;
  int    seed = 1;

  function automatic logic [511:0] line_data(logic [32:0] addr, logic beat);
    logic [511:0] data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = addr[31:0] ^ {addr[32], beat, i[3:0], 26'h2a5_5a5a} ^ (32'h9e37_79b9 * (i + 1));
    return data;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // outputs mean nothing until the first reset has run its course
  bit armed = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.core_reset === 1'b1 && !core_rst_n)
      reset_seen <= 1'b1;
    if (reset_seen && dut.core_reset === 1'b0)
      armed <= 1'b1;
  end

  // L2 model
  bit offered [logic [32:0]];

  typedef struct {
    int          due;
    logic [4:0]  id;
    logic        beat;
    logic [32:0] addr;
  } beat_t;

  beat_t       schedule [$];
  beat_t       held [$];
  logic [32:0] hold_lines [$];
  int          req_ready_pct = 100;
  int          fill_delay_min = 2;
  int          fill_delay_max = 12;
  bit          fill_burst = 1'b0;
  int          requests = 0;
  int          beats_sent = 0;
  int          stale_sent = 0;
  logic [32:0] requested [$];
  bit          req_prev_stall = 1'b0;
  logic [32:0] req_prev_addr;
  logic [4:0]  req_prev_id;
  bit          fill_driving = 1'b0;
  beat_t       fill_current;

  function automatic bit is_held(logic [32:0] addr);
    foreach (hold_lines[i])
      if (hold_lines[i] == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic schedule_line(logic [32:0] addr, logic [4:0] id, bit hold);
    beat_t first;
    beat_t second;
    int    order;
    int    gap;
    order = $urandom_range(1, 0);
    gap = fill_burst ? 1 : $urandom_range(fill_delay_max, 1);
    first.addr = addr;
    first.id = id;
    first.beat = order[0];
    first.due = cycle + (fill_burst ? 1 : $urandom_range(fill_delay_max, fill_delay_min));
    second = first;
    second.beat = !order[0];
    second.due = first.due + gap;
    if (hold) begin
      held.push_back(first);
      held.push_back(second);
    end else begin
      schedule.push_back(first);
      schedule.push_back(second);
    end
  endtask

  task automatic release_line(logic [32:0] addr, int delay);
    beat_t keep [$];
    int    step;
    step = 0;
    foreach (held[i]) begin
      if (held[i].addr == addr) begin
        beat_t one;
        one = held[i];
        one.due = cycle + delay + step;
        step = step + 1;
        schedule.push_back(one);
      end else begin
        keep.push_back(held[i]);
      end
    end
    held = keep;
    foreach (hold_lines[i]) begin
      if (hold_lines[i] == addr) begin
        hold_lines.delete(i);
        break;
      end
    end
  endtask

  task automatic send_stale(logic [4:0] id, logic beat);
    beat_t one;
    one.addr = 33'h1_dead_beef;
    one.id = id;
    one.beat = beat;
    one.due = cycle;
    schedule.push_back(one);
    stale_sent++;
  endtask

  always @(posedge core_clk) begin
    if (l2_req_valid && !dut.core_reset) begin
      if (req_prev_stall && (l2_req_addr != req_prev_addr || l2_req_id != req_prev_id))
        fail("l2 request changed before it was taken");
    end
    req_prev_stall <= l2_req_valid && !l2_req_ready;
    req_prev_addr <= l2_req_addr;
    req_prev_id <= l2_req_id;
    if (armed && l2_req_valid && l2_req_ready) begin
      if (!offered.exists(l2_req_addr))
        fail($sformatf("request for line %h that no stream offered", l2_req_addr));
      requests++;
      requested.push_back(l2_req_addr);
      schedule_line(l2_req_addr, l2_req_id, is_held(l2_req_addr));
    end
    if (fill_driving) begin
      if (l2_fill_ready)
        beats_sent++;
      else
        schedule.push_back(fill_current);
    end
  end

  always @(negedge core_clk) begin
    int pick;
    l2_req_ready <= ($urandom_range(99, 0) < req_ready_pct);
    pick = -1;
    foreach (schedule[i]) begin
      if (schedule[i].due <= cycle && (pick < 0 || schedule[i].due < schedule[pick].due))
        pick = i;
    end
    if (pick >= 0) begin
      fill_current = schedule[pick];
      schedule.delete(pick);
      fill_driving <= 1'b1;
      l2_fill_valid <= 1'b1;
      l2_fill_id <= fill_current.id;
      l2_fill_beat <= fill_current.beat;
      l2_fill_data <= line_data(fill_current.addr, fill_current.beat);
    end else begin
      fill_driving <= 1'b0;
      l2_fill_valid <= 1'b0;
      l2_fill_data <= 'x;
    end
  end

  // candidate driver, one candidate per stream in the filter
  typedef struct {
    logic [32:0] addr;
    logic [4:0]  stream;
  } cand_t;

  cand_t       cand_q [$];
  bit          stream_busy [32];
  logic [32:0] stream_addr [32];
  bit          cand_driving = 1'b0;
  cand_t       cand_current;
  bit          retry_again = 1'b1;
  int          answers [3];
  logic [1:0]  last_answer [logic [32:0]];
  int          unused_events = 0;
  int          useful_events = 0;

  always @(posedge core_clk) begin
    if (cand_driving && dut.cand_ready) begin
      if (dut.core_reset || !dut.u_filter.quiet_count[10])
        fail("candidate taken in reset or in the quiet period");
      stream_busy[cand_current.stream] = 1'b1;
      offered[cand_current.addr] = 1'b1;
      stream_addr[cand_current.stream] = cand_current.addr;
      cand_driving = 1'b0;
    end
    if (armed && dut.ans_valid && !dut.core_reset) begin
      if (!stream_busy[dut.ans_stream])
        fail("answer for a stream with no candidate");
      stream_busy[dut.ans_stream] = 1'b0;
      answers[dut.ans_code]++;
      last_answer[stream_addr[dut.ans_stream]] = dut.ans_code;
      if (dut.ans_code == ANSWER_RETRY && retry_again) begin
        cand_t again;
        again.addr = stream_addr[dut.ans_stream];
        again.stream = dut.ans_stream;
        cand_q.push_back(again);
      end
    end
    if (armed && dut.unused_valid && !dut.core_reset)
      unused_events++;
    if (armed && dut.useful_valid && !dut.core_reset)
      useful_events++;
  end

  always @(negedge core_clk) begin
    if (!cand_driving) begin
      foreach (cand_q[i]) begin
        if (!stream_busy[cand_q[i].stream]) begin
          cand_current = cand_q[i];
          cand_q.delete(i);
          cand_driving = 1'b1;
          break;
        end
      end
    end
    dut.u_stream_engine.drive_valid = cand_driving;
    dut.u_stream_engine.drive_addr = cand_current.addr;
    dut.u_stream_engine.drive_stream = cand_current.stream;
  end

  task automatic offer(logic [32:0] addr, logic [4:0] stream);
    cand_t one;
    one.addr = addr;
    one.stream = stream;
    cand_q.push_back(one);
  endtask

  // probe driver and response checker
  typedef struct {
    logic [1:0]  op;
    logic [32:0] addr;
    int          expect_code;
  } probe_t;

  typedef struct {
    logic [32:0] addr;
    int          expect_code;
    int          accepted;
  } resp_t;

  probe_t probe_q [$];
  resp_t  resp_q [$];
  bit     probe_driving = 1'b0;
  probe_t probe_current;
  bit     expect_beat1 = 1'b0;
  resp_t  beat1_of;
  int     lookups = 0;
  int     hits = 0;
  int     misses = 0;
  int     max_latency = 0;
  int     last_latency = 0;

  always @(posedge core_clk) begin
    if (probe_driving && l1_probe_ready) begin
      if (dut.core_reset)
        fail("probe taken in reset");
      if (probe_current.op != OP_INVALIDATE && probe_current.op != OP_FLUSH) begin
        resp_t one;
        one.addr = probe_current.addr;
        one.expect_code = probe_current.expect_code;
        one.accepted = cycle;
        resp_q.push_back(one);
        lookups++;
      end
      probe_driving = 1'b0;
    end
    if (expect_beat1) begin
      if (!l1_fill_valid || !l1_fill_hit || !l1_fill_beat)
        fail("second beat of a hit missing");
      else if (l1_fill_data != line_data(beat1_of.addr, 1'b1))
        fail($sformatf("beat 1 data wrong for line %h", beat1_of.addr));
      expect_beat1 = 1'b0;
    end else if (armed && l1_fill_valid) begin
      resp_t head;
      if (resp_q.size() == 0) begin
        fail("response with no lookup outstanding");
      end else begin
        head = resp_q.pop_front();
        last_latency = cycle - head.accepted - 1;
        if (last_latency > max_latency)
          max_latency = last_latency;
        if (last_latency > 136)
          fail($sformatf("response after %0d cycles", last_latency));
        if (l1_fill_beat)
          fail("response starts with beat 1");
        if (l1_fill_hit) begin
          hits++;
          if (head.expect_code == EXPECT_MISS)
            fail($sformatf("line %h hit, miss expected", head.addr));
          if (l1_fill_data != line_data(head.addr, 1'b0))
            fail($sformatf("beat 0 data wrong for line %h", head.addr));
          expect_beat1 = 1'b1;
          beat1_of = head;
        end else begin
          misses++;
          if (head.expect_code == EXPECT_HIT)
            fail($sformatf("line %h missed, hit expected", head.addr));
          if (l1_fill_data != '0)
            fail("miss with data");
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (!probe_driving && probe_q.size() > 0) begin
      probe_current = probe_q.pop_front();
      probe_driving = 1'b1;
    end
    l1_probe_valid <= probe_driving;
    l1_probe_op <= probe_current.op;
    l1_probe_addr <= probe_current.addr;
  end

  task automatic probe(logic [1:0] op, logic [32:0] addr, int expect_code);
    probe_t one;
    one.op = op;
    one.addr = addr;
    one.expect_code = expect_code;
    probe_q.push_back(one);
  endtask

  task automatic wait_probes();
    int limit;
    limit = 0;
    while ((probe_q.size() > 0 || probe_driving || resp_q.size() > 0 || expect_beat1) && limit < 100000) begin
      @(posedge core_clk);
      limit++;
    end
    if (limit >= 100000)
      fail("probes never finished");
    repeat (2) @(posedge core_clk);
  endtask

  task automatic wait_candidates();
    int  limit;
    bit  busy;
    limit = 0;
    busy = 1'b1;
    while (busy && limit < 100000) begin
      @(posedge core_clk);
      limit++;
      busy = cand_q.size() > 0 || cand_driving;
      foreach (stream_busy[s])
        busy = busy || stream_busy[s];
    end
    if (limit >= 100000)
      fail("candidates never finished");
  endtask

  task automatic wait_fills();
    int limit;
    limit = 0;
    while ((schedule.size() > 0 || fill_driving || dut.u_inflight.free_count != 6'd32 - 6'(held.size() / 2)) && limit < 100000) begin
      @(posedge core_clk);
      limit++;
    end
    if (limit >= 100000)
      fail("fills never finished");
    repeat (4) @(posedge core_clk);
  endtask

  task automatic fill_lines(logic [32:0] lines [$]);
    foreach (lines[i])
      offer(lines[i], 5'(i % 16));
    wait_candidates();
    wait_fills();
  endtask

  // invariants
  always @(posedge core_clk) begin
    if (!dut.core_reset && core_rst_n) begin
      int pending;
      int live;
      pending = 0;
      live = 0;
      for (int s = 0; s < 32; s++)
        for (int w = 0; w < 4; w++)
          if (dut.u_tag_array.state[s][w] == LINE_PENDING)
            pending++;
      for (int e = 0; e < 32; e++) begin
        if (dut.u_inflight.valid[e]) begin
          live++;
          if (dut.u_tag_array.state[dut.u_inflight.line[e][4:0]][dut.u_inflight.way[e]] != LINE_PENDING)
            fail($sformatf("live entry %0d has no pending way", e));
        end
      end
      if (pending != live)
        fail($sformatf("%0d pending ways but %0d live entries", pending, live));
      if (dut.u_data_array.head_valid && !dut.u_data_array.head_free && dut.u_data_array.tail_valid && dut.u_data_array.enqueue)
        fail("response queue overflow");
      if (dut.u_data_array.skid_valid && dut.u_data_array.second_beat && dut.u_data_array.north_live)
        fail("fill beat lost behind the skid");
      if (dut.u_inflight.free_count < 6'(dut.u_filter.c1_valid) + 6'(dut.u_filter.c2_valid))
        fail("candidate without an in-flight entry");
      if (dut.u_data_array.hit_held && dut.u_filter.ans_valid)
        fail("candidate decided while a hit waits behind a fill");
    end
    if (armed && dut.core_reset) begin
      if (l1_probe_ready || l2_fill_ready || l2_req_valid || lsu_ready || l1_fill_valid)
        fail("core port active in reset");
    end
    if (armed && $isunknown({l1_probe_ready, l2_fill_ready, l2_req_valid, lsu_ready, l1_fill_valid, l1_fill_hit, l1_fill_beat, scan_out}))
      fail("control output unknown after reset");
    if (armed && l2_req_valid && $isunknown({l2_req_addr, l2_req_id}))
      fail("request payload unknown");
    if (armed && l1_fill_valid && $isunknown(l1_fill_data))
      fail("fill data unknown");
  end

  bit apb_armed = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(posedge apb_clk) begin
    if (dut.apb_reset === 1'b1 && !apb_rst_n)
      apb_reset_seen <= 1'b1;
    if (apb_reset_seen && dut.apb_reset === 1'b0)
      apb_armed <= 1'b1;
    if (apb_armed && dut.apb_reset && apb_pready)
      fail("apb_pready high in reset");
    if (apb_armed && $isunknown({apb_pready, apb_pslverr, apb_prdata}))
      fail("apb output unknown after reset");
  end

  // a word read in the row written at the same edge is X in the models, so
  // in a four-state run every compare with a live line must be known
  always @(posedge core_clk) begin
    if (!dut.core_reset && dut.u_probe.p2_valid && dut.u_probe.p2_op != OP_FLUSH) begin
      for (int w = 0; w < 4; w++)
        if (dut.u_probe.state[w] != LINE_INVALID && $isunknown(dut.u_probe.tag_equal[w]))
          fail("probe compared an unknown tag");
    end
    if (!dut.core_reset && dut.u_filter.c2_valid) begin
      for (int w = 0; w < 4; w++)
        if (dut.u_filter.state[w] != LINE_INVALID && $isunknown(dut.u_filter.tag_equal[w]))
          fail("candidate compared an unknown tag");
    end
  end

  // running signature of every output, for the comparison with the
  // withdrawn macro shape
  logic [63:0] core_signature = '0;
  logic [63:0] apb_signature = '0;

  function automatic logic [63:0] fold(logic [639:0] bits);
    logic [63:0] sum;
    sum = '0;
    for (int i = 0; i < 10; i++)
      sum = {sum[50:0], sum[63:51]} ^ bits[64*i +: 64];
    return sum;
  endfunction

  always @(posedge core_clk) begin
    core_signature <= {core_signature[62:0], core_signature[63]} ^ fold({l1_fill_data, l1_fill_valid, l1_fill_hit, l1_fill_beat,
                                                                         l1_probe_ready, l2_req_valid, l2_req_addr, l2_req_id,
                                                                         l2_fill_ready, lsu_ready, scan_out});
  end

  always @(posedge apb_clk)
    apb_signature <= {apb_signature[62:0], apb_signature[63]} ^ {29'd0, apb_prdata, apb_pready, apb_pslverr, 1'b1};

  // how often the hazards were met
  int seen_skid = 0;
  int seen_substitute = 0;
  int seen_blocked = 0;
  int seen_lost = 0;
  int seen_held_c2 = 0;
  int seen_fill_wait = 0;
  int seen_spare = 0;

  always @(posedge core_clk) begin
    if (!dut.core_reset) begin
      if (dut.u_data_array.skid_valid)
        seen_skid++;
      if (dut.u_data_array.skid_valid && dut.u_data_array.head_valid && dut.u_data_array.head_hit)
        seen_fill_wait++;
      if (dut.u_tag_array.reserve && dut.u_tag_array.read_enable && dut.u_tag_array.read_set == dut.u_tag_array.reserve_set)
        seen_substitute++;
      if (dut.u_filter.c2_valid && dut.u_filter.c2_blocked)
        seen_blocked++;
      if (dut.u_filter.c1_lose)
        seen_lost++;
      if (dut.u_filter.c2_valid && !dut.u_filter.c2_fresh)
        seen_held_c2++;
      if (dut.u_filter.c3_spare_valid)
        seen_spare++;
    end
  end

  final
    $display("met: skid %0d, fill before drain %0d, same-row read %0d, c2 blocked %0d, port lost %0d, c2 held %0d, c3 spare %0d",
             seen_skid, seen_fill_wait, seen_substitute, seen_blocked, seen_lost, seen_held_c2, seen_spare);

  // APB master
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int limit;
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    limit = 0;
    @(posedge apb_clk);
    while (!apb_pready && limit < 1000) begin
      @(posedge apb_clk);
      limit++;
    end
    if (limit >= 1000)
      fail("apb access never completed");
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] addr, logic [31:0] expect_data, bit expect_error);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, addr, '0, data, error);
    if (error != expect_error)
      fail($sformatf("apb read %h error %b", addr, error));
    else if (!error && data != expect_data)
      fail($sformatf("apb read %h gave %h, expected %h", addr, data, expect_data));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error);
    logic [31:0] data;
    logic        error;
    apb_access(1'b1, addr, wdata, data, error);
    if (error != expect_error)
      fail($sformatf("apb write %h error %b", addr, error));
  endtask

  task automatic counter_read(int index, output logic [31:0] value, output logic error);
    apb_access(1'b0, 12'h100 + 12'(4 * index), '0, value, error);
  endtask

  function automatic logic [18:0] core_config();
    return {dut.cfg_missq_threshold, dut.cfg_throttle_degree, dut.cfg_max_degree, dut.cfg_init_degree, dut.cfg_conf_threshold, dut.cfg_iw_enable, dut.cfg_enable};
  endfunction

  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_quiet();
    while (dut.core_reset || !dut.u_filter.quiet_count[10])
      @(posedge core_clk);
  endtask

  function automatic logic [32:0] line_at(int set, int tag);
    return {28'(tag), 5'(set)};
  endfunction

  // tests
  logic [32:0] batch [$];
  logic [32:0] other [$];

  task automatic test_fill_lookup();
    batch.delete();
    for (int i = 0; i < 8; i++)
      batch.push_back(line_at(i * 3, 100 + i));
    fill_lines(batch);
    if (answers[ANSWER_ISSUED] < 8)
      fail("candidates not issued");
    foreach (batch[i]) begin
      probe(OP_LOOKUP, batch[i], EXPECT_HIT);
      wait_probes();
      if (last_latency != 5)
        fail($sformatf("uncontended latency %0d", last_latency));
    end
    foreach (batch[i]) begin
      probe(OP_LOOKUP, batch[i], EXPECT_MISS);
      wait_probes();
      if (last_latency != 5)
        fail($sformatf("miss latency %0d", last_latency));
    end
    $display("fill then lookup: %0d hits %0d misses, latency %0d", hits, misses, max_latency);
  endtask

  task automatic test_back_to_back();
    int start;
    int start_hits;
    batch.delete();
    for (int i = 0; i < 24; i++)
      batch.push_back(line_at(i % 8, 200 + i));
    fill_lines(batch);
    start = cycle;
    start_hits = hits;
    foreach (batch[i])
      probe(OP_LOOKUP, batch[i], EXPECT_HIT);
    wait_probes();
    $display("back to back: 24 hits in %0d cycles", cycle - start);
    batch.delete();
    for (int i = 0; i < 16; i++)
      batch.push_back(line_at(i, 300 + i));
    fill_lines(batch);
    foreach (batch[i]) begin
      probe(OP_LOOKUP, batch[i], EXPECT_HIT);
      probe(OP_LOOKUP, line_at(i, 999), EXPECT_MISS);
      probe(OP_LOOKUP, batch[i], EXPECT_MISS);
    end
    wait_probes();
  endtask

  task automatic test_drain_against_fill();
    batch.delete();
    for (int i = 0; i < 12; i++)
      batch.push_back(line_at(i + 4, 400 + i));
    fill_lines(batch);
    other.delete();
    for (int i = 0; i < 16; i++)
      other.push_back(line_at(i * 2, 500 + i));
    fill_burst = 1'b1;
    foreach (other[i])
      offer(other[i], 5'(i));
    repeat (6) @(posedge core_clk);
    foreach (batch[i])
      probe(OP_LOOKUP, batch[i], EXPECT_HIT);
    wait_probes();
    wait_candidates();
    wait_fills();
    fill_burst = 1'b0;
    foreach (other[i])
      probe(OP_LOOKUP, other[i], EXPECT_HIT);
    wait_probes();
  endtask

  task automatic test_operations();
    logic [32:0] valid_line;
    logic [32:0] pending_line;
    logic [32:0] drain_line;
    logic [32:0] flush_lines [$];
    int          wait_cycles;

    // invalidate a valid line
    valid_line = line_at(7, 600);
    batch.delete();
    batch.push_back(valid_line);
    fill_lines(batch);
    probe(OP_INVALIDATE, valid_line, EXPECT_ANY);
    probe(OP_LOOKUP, valid_line, EXPECT_MISS);
    wait_probes();

    // invalidate a pending line, its fill then leaves it invalid
    pending_line = line_at(8, 601);
    hold_lines.push_back(pending_line);
    offer(pending_line, 5'd3);
    wait_candidates();
    wait_cycles = 0;
    while (held.size() == 0 && wait_cycles < 1000) begin
      @(posedge core_clk);
      wait_cycles++;
    end
    probe(OP_LOOKUP, pending_line, EXPECT_MISS);
    probe(OP_INVALIDATE, pending_line, EXPECT_ANY);
    wait_probes();
    release_line(pending_line, 3);
    wait_fills();
    probe(OP_LOOKUP, pending_line, EXPECT_MISS);
    wait_probes();
    if (dut.u_inflight.free_count != 6'd32)
      fail("discarded fill left its entry live");

    // invalidate right behind a lookup of the same line
    drain_line = line_at(9, 602);
    batch.delete();
    batch.push_back(drain_line);
    fill_lines(batch);
    probe(OP_LOOKUP, drain_line, EXPECT_HIT);
    probe(OP_INVALIDATE, drain_line, EXPECT_ANY);
    probe(OP_LOOKUP, drain_line, EXPECT_MISS);
    wait_probes();

    // flush against valid, pending and draining lines
    flush_lines.delete();
    for (int i = 0; i < 6; i++)
      flush_lines.push_back(line_at(10 + i, 610 + i));
    fill_lines(flush_lines);
    pending_line = line_at(20, 620);
    hold_lines.push_back(pending_line);
    offer(pending_line, 5'd4);
    wait_candidates();
    probe(OP_LOOKUP, flush_lines[0], EXPECT_HIT);
    probe(OP_FLUSH, '0, EXPECT_ANY);
    foreach (flush_lines[i])
      probe(OP_LOOKUP, flush_lines[i], EXPECT_MISS);
    wait_probes();
    release_line(pending_line, 1);
    wait_fills();
    probe(OP_LOOKUP, pending_line, EXPECT_MISS);
    wait_probes();

    // a flushed line can be fetched again
    batch.delete();
    batch.push_back(flush_lines[1]);
    fill_lines(batch);
    if (last_answer[flush_lines[1]] != ANSWER_ISSUED)
      fail("flushed line not fetched again");
    probe(OP_LOOKUP, flush_lines[1], EXPECT_HIT);
    wait_probes();

    // an invalidate meeting the completing fill, at each offset
    for (int offset = 0; offset < 8; offset++) begin
      pending_line = line_at(21, 700 + offset);
      hold_lines.push_back(pending_line);
      offer(pending_line, 5'd5);
      wait_candidates();
      while (held.size() == 0)
        @(posedge core_clk);
      release_line(pending_line, 0);
      repeat (offset) @(negedge core_clk);
      probe(OP_INVALIDATE, pending_line, EXPECT_ANY);
      wait_probes();
      wait_fills();
      probe(OP_LOOKUP, pending_line, EXPECT_MISS);
      wait_probes();
    end
    $display("operations: done, %0d unused evictions", unused_events);
  endtask

  task automatic test_candidates();
    logic [32:0] set_lines [$];
    int          retries;

    // present: a valid line and a line in flight
    batch.delete();
    batch.push_back(line_at(22, 800));
    fill_lines(batch);
    offer(line_at(22, 800), 5'd1);
    wait_candidates();
    if (last_answer[line_at(22, 800)] != ANSWER_PRESENT)
      fail("valid line not answered present");
    hold_lines.push_back(line_at(23, 801));
    offer(line_at(23, 801), 5'd2);
    wait_candidates();
    offer(line_at(23, 801), 5'd3);
    wait_candidates();
    if (last_answer[line_at(23, 801)] != ANSWER_PRESENT)
      fail("line in flight not answered present");

    // retry: four pending ways in one set
    set_lines.delete();
    for (int i = 0; i < 3; i++) begin
      set_lines.push_back(line_at(23, 810 + i));
      hold_lines.push_back(line_at(23, 810 + i));
    end
    foreach (set_lines[i])
      offer(set_lines[i], 5'(6 + i));
    wait_candidates();
    retries = answers[ANSWER_RETRY];
    retry_again = 1'b0;
    offer(line_at(23, 820), 5'd10);
    wait_candidates();
    if (answers[ANSWER_RETRY] != retries + 1)
      fail("full set not answered retry");
    retry_again = 1'b1;
    while (held.size() < 8)
      @(posedge core_clk);
    release_line(line_at(23, 801), 1);
    foreach (set_lines[i])
      release_line(set_lines[i], 2 + i);
    wait_fills();
    offer(line_at(23, 820), 5'd10);
    wait_candidates();
    wait_fills();
    if (last_answer[line_at(23, 820)] != ANSWER_ISSUED)
      fail("line not issued after the set filled");

    // in-flight table full: 32 lines held, the next candidate waits
    set_lines.delete();
    for (int i = 0; i < 33; i++) begin
      set_lines.push_back(line_at(i % 32, 900 + i));
      hold_lines.push_back(line_at(i % 32, 900 + i));
    end
    foreach (set_lines[i])
      offer(set_lines[i], 5'(i % 16));
    repeat (300) @(posedge core_clk);
    if (dut.u_inflight.free_count != 0)
      fail("in-flight table not full");
    if (requests == 0)
      fail("no requests");
    foreach (set_lines[i])
      release_line(set_lines[i], 1 + i);
    wait_candidates();
    foreach (set_lines[i])
      if (is_held(set_lines[i]))
        release_line(set_lines[i], 1);
    wait_fills();
    foreach (set_lines[i])
      probe(OP_LOOKUP, set_lines[i], EXPECT_ANY);
    wait_probes();
    $display("candidates: answers retry %0d issued %0d present %0d", answers[0], answers[1], answers[2]);
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic        error;
    logic [31:0] data;

    apb_read(12'h010, ID_VALUE, 1'b0);
    apb_read(12'h000, 32'h3, 1'b0);
    apb_read(12'h004, 32'h2, 1'b0);
    apb_read(12'h008, 32'h162, 1'b0);
    apb_read(12'h00c, 32'd48, 1'b0);
    apb_read(12'h018, 32'h0, 1'b1);
    apb_read(12'h130, 32'h0, 1'b1);
    apb_write(12'h010, 32'h1, 1'b1);
    apb_write(12'h104, 32'h1, 1'b1);
    apb_write(12'h008, 32'h0000_0413, 1'b0);
    apb_read(12'h008, 32'h0000_0413, 1'b0);
    apb_write(12'h00c, 32'h0000_0021, 1'b0);
    apb_write(12'h004, 32'h0000_0003, 1'b0);
    apb_write(12'h000, 32'h0000_0002, 1'b0);
    apb_read(12'h000, 32'h2, 1'b0);
    repeat (6) @(posedge apb_clk);
    if (core_config() != {6'd33, 3'd4, 3'd1, 3'd3, 2'd3, 1'b1, 1'b0})
      fail($sformatf("core configuration %h after writes", core_config()));

    // counters against the bench's own counts
    counter_read(COUNT_LOOKUPS, value, error);
    if (error || value != 32'(lookups))
      fail($sformatf("lookup counter %0d, bench %0d", value, lookups));
    counter_read(COUNT_HITS, value, error);
    if (error || value != 32'(hits))
      fail($sformatf("hit counter %0d, bench %0d", value, hits));
    counter_read(COUNT_REQUESTS, value, error);
    if (error || value != 32'(requests))
      fail($sformatf("request counter %0d, bench %0d", value, requests));
    counter_read(COUNT_UNUSED, value, error);
    if (error || value != 32'(unused_events))
      fail($sformatf("unused counter %0d, bench %0d", value, unused_events));
    counter_read(COUNT_USEFUL, value, error);
    if (error || value != 32'(useful_events))
      fail($sformatf("useful counter %0d, bench %0d", value, useful_events));
    counter_read(COUNT_PRESENT, value, error);
    if (error || value != 32'(answers[ANSWER_PRESENT]))
      fail($sformatf("present counter %0d, bench %0d", value, answers[ANSWER_PRESENT]));

    // stale fills are dropped and counted
    counter_read(COUNT_STALE, value, error);
    for (int i = 0; i < 5; i++)
      send_stale(5'(i * 7), i[0]);
    repeat (20) @(posedge core_clk);
    counter_read(COUNT_STALE, data, error);
    if (data != value + 5)
      fail($sformatf("stale counter went from %0d to %0d", value, data));

    // a core reset alone: defaults in reset, the written word after it
    fork
      core_reset_pulse(48);
      begin
        repeat (20) @(posedge core_clk);
        if (core_config() != CFG_DEFAULT)
          fail("core configuration not at defaults in reset");
      end
    join
    repeat (10) @(posedge apb_clk);
    if (core_config() != {6'd33, 3'd4, 3'd1, 3'd3, 2'd3, 1'b1, 1'b0})
      fail($sformatf("configuration not sent again after a core reset: %h", core_config()));
    counter_read(COUNT_LOOKUPS, value, error);
    if (error || value != 0)
      fail("lookup counter not cleared by the core reset");

    // an APB reset alone returns the core to defaults
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    if (core_config() != CFG_DEFAULT)
      fail("core configuration not at defaults after an APB reset");

    // an access whose setup phase falls in the APB reset
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h010;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    begin
      int limit;
      limit = 0;
      @(posedge apb_clk);
      while (!apb_pready && limit < 50) begin
        @(posedge apb_clk);
        limit++;
      end
      if (!apb_pready || apb_prdata != ID_VALUE || apb_pslverr)
        fail("access begun in reset did not complete");
      $display("apb: access begun in reset took %0d wait states", limit + 1);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_read(12'h004, 32'h2, 1'b0);

    // a counter read while the core is in reset ends at once with an error
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (40) @(negedge core_clk);
    counter_read(COUNT_LOOKUPS, value, error);
    if (!error)
      fail("counter read in core reset without error");
    repeat (60) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_read(12'h014, 32'h1, 1'b0);
    repeat (12) @(posedge apb_clk);
    apb_read(12'h014, 32'h0, 1'b0);
    apb_read(12'h000, 32'h3, 1'b0);

    // both resets at their minimum lengths while a counter read waits
    apb_write(12'h008, 32'h0000_0413, 1'b0);
    fork
      begin
        counter_read(COUNT_LOOKUPS, value, error);
        if (!error && value != 0)
          fail($sformatf("counter read across both resets gave %0d", value));
      end
      begin
        repeat (2) @(posedge apb_clk);
        #2;
        fork
          core_reset_pulse(48);
          begin
            apb_rst_n = 1'b0;
            repeat (4) @(negedge apb_clk);
            apb_rst_n = 1'b1;
          end
        join
      end
    join
    repeat (12) @(posedge apb_clk);
    if (core_config() != CFG_DEFAULT)
      fail("core configuration not at defaults after both resets");
    apb_read(12'h008, 32'h162, 1'b0);
    counter_read(COUNT_LOOKUPS, value, error);
    if (error || value != 0)
      fail("counter not zero after both resets");
  endtask

  // counter reads started at each offset around a core reset
  task automatic test_snapshot_reset();
    logic [31:0] value;
    logic        error;
    int          errors_seen;
    int          good_seen;
    errors_seen = 0;
    good_seen = 0;
    for (int offset = 0; offset < 60; offset++) begin
      fork
        begin
          counter_read(COUNT_PRESENT, value, error);
          if (error)
            errors_seen++;
          else
            good_seen++;
          if (error && value != 0)
            fail("error read with data");
        end
        begin
          repeat (offset) #0.73;
          core_reset_pulse(48);
        end
      join
      repeat (30) @(posedge apb_clk);
      counter_read(COUNT_PRESENT, value, error);
      if (error || value != 0)
        fail($sformatf("counter read after core reset: %0d error %b", value, error));
    end
    $display("snapshot across core reset: %0d errors, %0d completed", errors_seen, good_seen);
  endtask

  // A candidate waits in C2 for room in C3 while probes of its set pass
  // the compare stage, then C3 frees at each offset.
  task automatic test_conflict();
    logic [32:0] fresh;
    for (int offset = 0; offset < 16; offset++) begin
      batch.delete();
      for (int w = 0; w < 4; w++)
        batch.push_back(line_at(25, 1200 + 8 * offset + w));
      fill_lines(batch);
      fresh = line_at(25, 1204 + 8 * offset);
      req_ready_pct = 0;
      offer(line_at(26, 1300 + offset), 5'd1);
      offer(line_at(27, 1300 + offset), 5'd2);
      offer(fresh, 5'd3);
      repeat (20) @(negedge core_clk);
      foreach (batch[i])
        probe(offset < 8 ? OP_LOOKUP : OP_INVALIDATE, batch[i], EXPECT_ANY);
      repeat (offset % 8) @(negedge core_clk);
      req_ready_pct = 100;
      wait_probes();
      wait_candidates();
      wait_fills();
      probe(OP_LOOKUP, fresh, EXPECT_HIT);
      foreach (batch[i])
        probe(OP_LOOKUP, batch[i], EXPECT_ANY);
      probe(OP_LOOKUP, line_at(26, 1300 + offset), EXPECT_HIT);
      probe(OP_LOOKUP, line_at(27, 1300 + offset), EXPECT_HIT);
      wait_probes();
    end
    $display("conflict: done, c2 held back %0d times", seen_blocked);
  endtask

  // 64 fill beats back to back while lookups wait on the array
  task automatic test_fill_storm();
    logic [32:0] storm [$];
    int          start;
    int          beats_before;
    int          hits_before;
    int          written;
    batch.delete();
    for (int i = 0; i < 16; i++)
      batch.push_back(line_at(i, 1400 + i));
    fill_lines(batch);
    storm.delete();
    for (int i = 0; i < 32; i++) begin
      storm.push_back(line_at(i, 1500 + i));
      hold_lines.push_back(storm[i]);
      offer(storm[i], 5'(i % 16));
    end
    wait_candidates();
    while (held.size() < 64)
      @(posedge core_clk);
    @(negedge core_clk);
    foreach (storm[i])
      release_line(storm[i], 2 * i);
    repeat (2) @(negedge core_clk);
    probe(OP_LOOKUP, batch[0], EXPECT_HIT);
    fill_burst = 1'b1;
    for (int i = 0; i < 8; i++)
      offer(line_at(i, 1700 + i), 5'(i));
    wait_probes();
    fill_burst = 1'b0;
    if (last_latency > 70)
      fail($sformatf("lone lookup behind the fills took %0d cycles", last_latency));
    $display("fill storm: lone lookup %0d cycles", last_latency);
    wait_fills();

    // both waiting: a second storm with every other line looked up
    storm.delete();
    for (int i = 0; i < 32; i++) begin
      storm.push_back(line_at(i, 1600 + i));
      hold_lines.push_back(storm[i]);
      offer(storm[i], 5'(i % 16));
    end
    wait_candidates();
    while (held.size() < 64)
      @(posedge core_clk);
    @(negedge core_clk);
    foreach (storm[i])
      release_line(storm[i], 2 * i);
    start = cycle;
    hits_before = hits;
    written = 0;
    for (int i = 1; i < 16; i++)
      probe(OP_LOOKUP, batch[i], EXPECT_HIT);
    while (probe_q.size() > 0 || resp_q.size() > 0 || schedule.size() > 0 || fill_driving || expect_beat1) begin
      @(posedge core_clk);
      if (dut.u_data_array.fill_write)
        written++;
    end
    $display("fill storm: %0d beats written and %0d hits in %0d cycles, line rate %0.2f",
             written, hits - hits_before, cycle - start, (written + 2.0 * (hits - hits_before)) / 2.0 / (cycle - start));
    wait_probes();
    wait_fills();
  endtask

  // random traffic with every kind of operation
  task automatic test_random(int length);
    logic [32:0] pool [$];
    int          stop_cycle;
    pool.delete();
    for (int i = 0; i < 96; i++)
      pool.push_back(line_at($urandom_range(31, 0), 1000 + $urandom_range(40, 0)));
    req_ready_pct = 70;
    fill_delay_max = 40;
    stop_cycle = cycle + length;
    while (cycle < stop_cycle) begin
      @(negedge core_clk);
      if ($urandom_range(99, 0) < 30 && cand_q.size() < 8)
        offer(pool[$urandom_range(95, 0)], 5'($urandom_range(15, 0)));
      if ($urandom_range(99, 0) < 40 && probe_q.size() < 4) begin
        int kind;
        kind = $urandom_range(999, 0);
        if (kind < 900)
          probe(OP_LOOKUP, pool[$urandom_range(95, 0)], EXPECT_ANY);
        else if (kind < 998)
          probe(OP_INVALIDATE, pool[$urandom_range(95, 0)], EXPECT_ANY);
        else
          probe(OP_FLUSH, '0, EXPECT_ANY);
      end
    end
    wait_candidates();
    wait_fills();
    wait_probes();
    req_ready_pct = 100;
    fill_delay_max = 12;
    $display("random: %0d lookups, %0d hits, %0d requests", lookups, hits, requests);
  endtask

  // a core reset in mid traffic, with fills of old requests after it
  task automatic test_reset_mid_traffic();
    int before_requests;
    batch.delete();
    for (int i = 0; i < 20; i++) begin
      batch.push_back(line_at(i, 1100 + i));
      offer(batch[i], 5'(i % 16));
    end
    fill_delay_min = 30;
    fill_delay_max = 200;
    repeat (60) @(posedge core_clk);
    foreach (batch[i])
      probe(OP_LOOKUP, batch[i], EXPECT_ANY);
    repeat (7) @(posedge core_clk);
    core_reset_pulse(48);
    cand_q.delete();
    probe_q.delete();
    resp_q.delete();
    probe_driving = 1'b0;
    expect_beat1 = 1'b0;
    cand_driving = 1'b0;
    foreach (stream_busy[s])
      stream_busy[s] = 1'b0;
    before_requests = requests;
    fill_delay_min = 2;
    fill_delay_max = 12;
    foreach (batch[i])
      offer(batch[i], 5'(i % 16));
    wait_quiet();
    if (requests != before_requests)
      fail("request issued in the quiet period");
    wait_candidates();
    wait_fills();
    foreach (batch[i])
      probe(OP_LOOKUP, batch[i], EXPECT_HIT);
    wait_probes();
    $display("reset in mid traffic: done");
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    repeat (60) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    fork
      begin
        repeat (100) @(negedge core_clk);
        offer(line_at(0, 1), 5'd0);
      end
      wait_quiet();
    join
    wait_candidates();
    wait_fills();
    test_fill_lookup();
    test_back_to_back();
    test_drain_against_fill();
    test_operations();
    test_candidates();
    test_conflict();
    test_fill_storm();
    test_random(20000);
    test_apb();
    test_snapshot_reset();
    wait_quiet();
    test_reset_mid_traffic();
    $display("signature core %h apb %h", core_signature, apb_signature);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
