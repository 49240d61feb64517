`timescale 1ns/1ps

module stream_tb #(
  parameter int NUM_STREAMS = 16
);

  localparam int N      = NUM_STREAMS;
  localparam int CYCLES = 6000;
  localparam int KEYS   = N + 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]  l1_missq_count = '0;
  logic        cfg_enable = 1'b1;
  logic [2:0]  cfg_init_degree = 3'd2;
  logic [2:0]  cfg_max_degree = 3'd6;
  logic [2:0]  cfg_throttle_degree = 3'd1;
  logic [5:0]  cfg_missq_threshold = 6'd20;

  logic        pw_ev_valid = 1'b0;
  logic [6:0]  pw_ev_index = '0;
  logic [32:0] pw_ev_addr = '0;
  logic [15:0] pw_ev_stride = '0;
  logic        iw_ev_valid = 1'b0;
  logic [5:0]  iw_ev_index = '0;
  logic [32:0] iw_ev_addr = '0;
  logic [13:0] iw_ev_stride = '0;

  logic        cand_valid;
  logic        cand_ready = 1'b0;
  logic [32:0] cand_addr;
  logic [4:0]  cand_stream;
  logic        ans_valid = 1'b0;
  logic [4:0]  ans_stream = '0;
  logic [1:0]  ans_code = '0;
  logic        useful_valid = 1'b0;
  logic [4:0]  useful_stream = '0;
  logic        unused_valid = 1'b0;
  logic [4:0]  unused_stream = '0;
  logic        ev_inst_trained;
  logic        ev_stream_alloc;

  always #0.5555 clk = ~clk;

  l1pf_stream_engine #(
    .NUM_STREAMS(N)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .l1_missq_count     (l1_missq_count),
    .cfg_enable         (cfg_enable),
    .cfg_init_degree    (cfg_init_degree),
    .cfg_max_degree     (cfg_max_degree),
    .cfg_throttle_degree(cfg_throttle_degree),
    .cfg_missq_threshold(cfg_missq_threshold),
    .pw_ev_valid        (pw_ev_valid),
    .pw_ev_index        (pw_ev_index),
    .pw_ev_addr         (pw_ev_addr),
    .pw_ev_stride       (pw_ev_stride),
    .iw_ev_valid        (iw_ev_valid),
    .iw_ev_index        (iw_ev_index),
    .iw_ev_addr         (iw_ev_addr),
    .iw_ev_stride       (iw_ev_stride),
    .cand_valid         (cand_valid),
    .cand_ready         (cand_ready),
    .cand_addr          (cand_addr),
    .cand_stream        (cand_stream),
    .ans_valid          (ans_valid),
    .ans_stream         (ans_stream),
    .ans_code           (ans_code),
    .useful_valid       (useful_valid),
    .useful_stream      (useful_stream),
    .unused_valid       (unused_valid),
    .unused_stream      (unused_stream),
    .ev_inst_trained    (ev_inst_trained),
    .ev_stream_alloc    (ev_stream_alloc)
  );

  // design state, read for comparison
  logic        d_valid     [N];
  logic [2:0]  d_score     [N];
  logic [32:0] d_next      [N];
  logic [15:0] d_stride    [N];
  logic [7:0]  d_key       [N];
  logic [2:0]  d_ahead     [N];
  logic        d_in_filter [N];
  logic        d_stale     [N];
  logic [2:0]  d_degree    [N];
  logic [2:0]  d_effective [N];
  logic [7:0]  d_issued    [N];
  logic [7:0]  d_useful    [N];

  for (genvar s = 0; s < N; s++) begin : g_peek
    assign d_valid[s]     = dut.g_stream[s].u_stream.valid;
    assign d_score[s]     = dut.g_stream[s].u_stream.score;
    assign d_next[s]      = dut.g_stream[s].u_stream.next_addr;
    assign d_stride[s]    = dut.g_stream[s].u_stream.stride;
    assign d_key[s]       = dut.g_stream[s].u_stream.key;
    assign d_ahead[s]     = dut.g_stream[s].u_stream.ahead;
    assign d_in_filter[s] = dut.g_stream[s].u_stream.in_filter;
    assign d_stale[s]     = dut.g_stream[s].u_stream.stale;
    assign d_degree[s]    = dut.u_throttle.g_stream[s].base_degree;
    assign d_effective[s] = dut.degree[3*s +: 3];
    assign d_issued[s]    = dut.u_throttle.g_stream[s].issued_count;
    assign d_useful[s]    = dut.u_throttle.g_stream[s].useful_count;
  end

  // reference streams
  bit          m_valid     [N];
  logic [7:0]  m_key       [N];
  logic [32:0] m_next      [N];
  logic [15:0] m_stride    [N];
  int          m_ahead     [N];
  int          m_score     [N];
  bit          m_in_filter [N];
  bit          m_stale     [N];
  int          m_degree    [N];
  int          m_effective [N];
  int          m_issued    [N];
  int          m_useful    [N];
  int          m_waiting   [N];
  int          m_epoch;
  logic [5:0]  m_missq;

  // reference input registers
  bit          m_event;
  logic [7:0]  m_event_key;
  logic [15:0] m_event_stride;
  logic [32:0] m_event_next;
  bit          m_answer;
  int          m_answer_stream;
  int          m_answer_code;
  bit          m_useful_event;
  int          m_useful_stream;
  bit          m_unused_event;
  int          m_unused_stream;
  bit          m_alloc_pulse;

  int cycle;
  int errors;
  int accepted;
  int allocations;
  int replacements;
  int ignored_answers;
  int retries;
  int retry_reoffers;
  int demand_steps;
  int rebases;
  int degree_raises;
  int degree_lowers;
  int throttled_cycles;
  int victims_by_score;

  int          pending_stream [$];
  int          pending_due    [$];
  logic [32:0] retried_addr [N];
  bit          retried      [N];

  function automatic logic [32:0] step(input logic [32:0] addr, input logic [15:0] stride);
    return addr + {{17{stride[15]}}, stride};
  endfunction

  task automatic model_reset();
    for (int s = 0; s < N; s++) begin
      m_valid[s]     = 1'b0;
      m_ahead[s]     = 0;
      m_score[s]     = 0;
      m_in_filter[s] = 1'b0;
      m_stale[s]     = 1'b0;
      m_degree[s]    = 0;
      m_effective[s] = 0;
      m_issued[s]    = 0;
      m_useful[s]    = 0;
      m_waiting[s]   = 0;
      retried[s]     = 1'b0;
    end
    m_epoch         = 0;
    m_event         = 1'b0;
    m_answer        = 1'b0;
    m_useful_event  = 1'b0;
    m_unused_event  = 1'b0;
    m_alloc_pulse   = 1'b0;
  endtask

  function automatic bit eligible(input int s);
    return cfg_enable && m_valid[s] && !m_in_filter[s] && (m_ahead[s] < m_effective[s]);
  endfunction

  // the reference follows the rules stream by stream at every edge
  always @(posedge clk) begin
    int  victim;
    bit  matched;
    bit  take;
    int  taken;
    int  next_degree [N];
    bit  epoch_end;

    cycle <= cycle + 1;
    if (rst) begin
      model_reset();
    end else begin
      // candidate taken at this edge
      take  = cand_valid && cand_ready;
      taken = int'(cand_stream);
      if (take) begin
        accepted++;
        pending_stream.push_back(taken);
        pending_due.push_back(cycle + $urandom_range(1, 6));
        if (taken >= N || !eligible(taken)) begin
          errors++;
          $display("cycle %0d: candidate taken from stream %0d, which may not offer", cycle, taken);
        end else if (cand_addr !== m_next[taken]) begin
          errors++;
          $display("cycle %0d: stream %0d offered %h, expected %h", cycle, taken, cand_addr, m_next[taken]);
        end else if (retried[taken]) begin
          retried[taken] = 1'b0;
          if (cand_addr === retried_addr[taken])
            retry_reoffers++;
        end
      end
      if (cand_valid !== 1'b1 && cand_valid !== 1'b0) begin
        errors++;
        $display("cycle %0d: cand_valid unknown", cycle);
      end

      // pulses out of the design
      if (ev_inst_trained !== m_event || ev_stream_alloc !== m_alloc_pulse) begin
        errors++;
        $display("cycle %0d: pulses %b %b, expected %b %b", cycle, ev_inst_trained, ev_stream_alloc,
                 m_event, m_alloc_pulse);
      end

      // event: match, else allocate
      matched = 1'b0;
      victim  = -1;
      for (int s = 0; s < N; s++)
        if (m_valid[s] && m_key[s] == m_event_key)
          matched = 1'b1;
      if (m_event && !matched) begin
        for (int s = N - 1; s >= 0; s--)
          if (!m_valid[s])
            victim = s;
        if (victim < 0) begin
          victim = 0;
          for (int s = 1; s < N; s++)
            if (m_score[s] < m_score[victim])
              victim = s;
          victims_by_score += int'(victim != 0);
          replacements++;
        end
        allocations++;
      end
      m_alloc_pulse   = m_event && !matched;

      // epoch
      epoch_end = m_epoch == 255;
      for (int s = 0; s < N; s++) begin
        next_degree[s] = m_degree[s];
        if (victim == s)
          next_degree[s] = int'(cfg_init_degree);
        else if (epoch_end && m_issued[s] != 0 && m_useful[s] * 4 >= m_issued[s] * 3 && m_degree[s] < int'(cfg_max_degree)) begin
          next_degree[s] = m_degree[s] + 1;
          degree_raises++;
        end else if (epoch_end && m_issued[s] != 0 && m_useful[s] * 2 < m_issued[s] && m_degree[s] > 1) begin
          next_degree[s] = m_degree[s] - 1;
          degree_lowers++;
        end
      end

      // streams
      for (int s = 0; s < N; s++) begin
        bit hit;
        bit answer;
        bit stepped;
        bit rebase;
        bit advance;
        bit is_useful;
        bit is_unused;

        hit       = m_event && m_valid[s] && m_key[s] == m_event_key;
        answer    = m_answer && m_answer_stream == s;
        is_useful = m_useful_event && m_useful_stream == s;
        is_unused = m_unused_event && m_unused_stream == s;
        stepped   = hit && m_stride[s] == m_event_stride && m_ahead[s] > 0;
        rebase    = victim == s || (hit && !stepped);
        advance   = answer && !m_stale[s] && !rebase && (m_answer_code == 1 || m_answer_code == 2);
        demand_steps += int'(stepped);
        rebases += int'(hit && !stepped);
        if (answer && m_stale[s])
          ignored_answers++;
        if (answer && !m_stale[s] && !rebase && m_answer_code == 0) begin
          retries++;
          retried[s]      = 1'b1;
          retried_addr[s] = m_next[s];
        end
        if (rebase)
          retried[s] = 1'b0;

        // throttle counts
        if (victim == s) begin
          m_issued[s] = 0;
          m_useful[s] = 0;
        end else if (epoch_end) begin
          m_issued[s] = int'(answer && m_answer_code == 1);
          m_useful[s] = int'(is_useful);
        end else begin
          if (answer && m_answer_code == 1 && m_issued[s] < 255)
            m_issued[s]++;
          if (is_useful && m_useful[s] < 255)
            m_useful[s]++;
        end

        if (victim == s) begin
          m_valid[s]  = 1'b1;
          m_key[s]    = m_event_key;
          m_stride[s] = m_event_stride;
          m_score[s]  = 4;
        end else begin
          if (hit && m_stride[s] != m_event_stride)
            m_stride[s] = m_event_stride;
          if (is_useful && !is_unused && m_score[s] < 7)
            m_score[s]++;
          if (is_unused && !is_useful && m_score[s] > 0)
            m_score[s]--;
        end

        if (rebase) begin
          m_next[s]  = m_event_next;
          m_ahead[s] = 0;
        end else begin
          if (advance) begin
            m_next[s] = step(m_next[s], m_stride[s]);
            m_ahead[s]++;
          end
          if (stepped)
            m_ahead[s]--;
        end

        if (take && taken == s) begin
          m_in_filter[s] = 1'b1;
          m_stale[s]     = rebase;
        end else if (answer) begin
          m_in_filter[s] = 1'b0;
          m_stale[s]     = 1'b0;
        end else if (rebase && m_in_filter[s]) begin
          m_stale[s] = 1'b1;
        end

        if (m_missq > cfg_missq_threshold && next_degree[s] > int'(cfg_throttle_degree))
          m_effective[s] = int'(cfg_throttle_degree);
        else
          m_effective[s] = next_degree[s];
        m_degree[s] = next_degree[s];
      end
      throttled_cycles += int'(m_missq > cfg_missq_threshold);
      m_epoch = (m_epoch + 1) % 256;

      // input registers
      m_event = pw_ev_valid || iw_ev_valid;
      if (pw_ev_valid) begin
        m_event_key    = {1'b0, pw_ev_index};
        m_event_stride = pw_ev_stride;
        m_event_next   = step(pw_ev_addr, pw_ev_stride);
      end else begin
        m_event_key    = {2'b10, iw_ev_index};
        m_event_stride = {{2{iw_ev_stride[13]}}, iw_ev_stride};
        m_event_next   = step(iw_ev_addr, {{2{iw_ev_stride[13]}}, iw_ev_stride});
      end
      m_answer        = ans_valid;
      m_answer_stream = int'(ans_stream);
      m_answer_code   = int'(ans_code);
      m_useful_event  = useful_valid;
      m_useful_stream = int'(useful_stream);
      m_unused_event  = unused_valid;
      m_unused_stream = int'(unused_stream);

      // a stream left waiting while the filter takes other candidates
      for (int s = 0; s < N; s++) begin
        if (!eligible(s) || (take && taken == s))
          m_waiting[s] = 0;
        else if (take)
          m_waiting[s]++;
        if (m_waiting[s] > N + 2) begin
          errors++;
          $display("cycle %0d: stream %0d waits too long for its turn", cycle, s);
          m_waiting[s] = 0;
        end
      end
    end
    m_missq = l1_missq_count;
  end

  // state comparison between edges
  always @(negedge clk) begin
    if (!rst) begin
      for (int s = 0; s < N; s++) begin
        bit bad;
        bad = d_valid[s] !== m_valid[s] || d_in_filter[s] !== m_in_filter[s] || d_stale[s] !== m_stale[s]
              || d_degree[s] !== 3'(m_degree[s]) || d_effective[s] !== 3'(m_effective[s])
              || d_issued[s] !== 8'(m_issued[s]) || d_useful[s] !== 8'(m_useful[s]);
        if (m_valid[s])
          bad = bad || d_key[s] !== m_key[s] || d_next[s] !== m_next[s] || d_stride[s] !== m_stride[s]
                || d_ahead[s] !== 3'(m_ahead[s]) || d_score[s] !== 3'(m_score[s]);
        if (bad) begin
          errors++;
          if (errors < 12)
            $display("cycle %0d: stream %0d v%b k%h n%h s%h a%0d sc%0d f%b st%b d%0d e%0d, expected v%b k%h n%h s%h a%0d sc%0d f%b st%b d%0d e%0d",
                     cycle, s, d_valid[s], d_key[s], d_next[s], d_stride[s], d_ahead[s], d_score[s],
                     d_in_filter[s], d_stale[s], d_degree[s], d_effective[s],
                     m_valid[s], m_key[s], m_next[s], m_stride[s], m_ahead[s], m_score[s],
                     m_in_filter[s], m_stale[s], m_degree[s], m_effective[s]);
        end
      end
    end
  end

  // filter stand-in: answers each taken candidate after a few cycles, one per cycle
  logic [32:0] key_addr   [KEYS];
  logic [15:0] key_stride [KEYS];

  task automatic drive_cycle(input int t);
    int k;
    int pick;

    cand_ready = $urandom_range(0, 9) < 7;

    ans_valid = 1'b0;
    pick = -1;
    for (int i = 0; i < pending_due.size(); i++)
      if (pick < 0 && pending_due[i] <= cycle)
        pick = i;
    if (pick >= 0) begin
      ans_valid  = 1'b1;
      ans_stream = 5'(pending_stream[pick]);
      case ($urandom_range(0, 9))
        0, 1:    ans_code = 2'd0;
        2, 3:    ans_code = 2'd2;
        default: ans_code = 2'd1;
      endcase
      pending_stream.delete(pick);
      pending_due.delete(pick);
    end

    // training events along a few keys
    pw_ev_valid = 1'b0;
    iw_ev_valid = 1'b0;
    if ($urandom_range(0, 9) < 4) begin
      k = (t / 300) % 3 == 0 ? $urandom_range(0, KEYS - 1) : $urandom_range(0, N / 2);
      if ($urandom_range(0, 19) == 0)
        key_stride[k] = 16'($urandom_range(0, 16)) - 16'd8;
      if ($urandom_range(0, 29) == 0)
        key_addr[k] = {$urandom, 1'b0};
      key_addr[k] = step(key_addr[k], key_stride[k]);
      if (k % 2 == 0 || $urandom_range(0, 3) == 0) begin
        pw_ev_valid  = 1'b1;
        pw_ev_index  = 7'(k);
        pw_ev_addr   = key_addr[k];
        pw_ev_stride = key_stride[k];
      end
      if (k % 2 == 1 || $urandom_range(0, 3) == 0) begin
        iw_ev_valid  = 1'b1;
        iw_ev_index  = 6'(k);
        iw_ev_addr   = key_addr[k];
        iw_ev_stride = key_stride[k][13:0];
      end
    end

    // line outcomes, now and then for a stream number out of range
    useful_valid  = $urandom_range(0, 9) < 2;
    useful_stream = 5'($urandom_range(0, N + 1));
    if (t > CYCLES * 3 / 4 && t < CYCLES * 3 / 4 + 300) begin
      // one stream's count runs into its limit
      useful_valid  = 1'b1;
      useful_stream = 5'd0;
    end
    unused_valid  = $urandom_range(0, 9) < 1;
    unused_stream = 5'($urandom_range(0, N - 1));

    // miss queue swings across the threshold
    if ($urandom_range(0, 49) == 0)
      case ($urandom_range(0, 3))
        0:       l1_missq_count = cfg_missq_threshold;
        1:       l1_missq_count = cfg_missq_threshold + 6'd1;
        2:       l1_missq_count = 6'd40;
        default: l1_missq_count = 6'd5;
      endcase
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < KEYS; k++) begin
      key_addr[k]   = {$urandom, 1'b0};
      key_stride[k] = 16'($urandom_range(1, 4));
    end
    model_reset();

    repeat (4) @(posedge clk) #0.1;
    rst = 1'b0;
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk) #0.1;
      if (t == CYCLES / 2) begin
        // reset with candidates in the filter
        rst = 1'b1;
        repeat (3) @(posedge clk) #0.1;
        rst = 1'b0;
        pending_stream.delete();
        pending_due.delete();
      end
      cfg_enable = !(t > CYCLES / 4 && t < CYCLES / 4 + 40);
      drive_cycle(t);
    end

    $display("taken %0d, allocations %0d, replacements %0d (by score %0d), ignored answers %0d, retries %0d, reoffers after retry %0d",
             accepted, allocations, replacements, victims_by_score, ignored_answers, retries, retry_reoffers);
    $display("demand steps %0d, rebases %0d, degree raises %0d, lowers %0d, throttled cycles %0d",
             demand_steps, rebases, degree_raises, degree_lowers, throttled_cycles);
    if (accepted == 0 || replacements == 0 || victims_by_score == 0 || ignored_answers == 0 || retry_reoffers == 0
        || demand_steps == 0 || degree_raises == 0 || degree_lowers == 0 || throttled_cycles == 0) begin
      errors++;
      $display("a case was not reached");
    end
    if (errors == 0)
      $display("PASS stream_tb streams %0d seed %0d", N, seed);
    else
      $display("FAIL stream_tb streams %0d seed %0d: %0d errors", N, seed, errors);
    $finish;
  end

endmodule
