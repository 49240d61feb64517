`timescale 1ns/1ps

module train_tb;

  localparam int CYCLES  = 6000;
  localparam int LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rst_next = 1'b1;

  // reset register, as the top keeps it behind its synchronizer
  always @(posedge clk)
    rst <= rst_next;
  logic         cfg_enable = 1'b1;
  logic [1:0]   cfg_conf_threshold;
  logic         cfg_iw_enable;

  logic         lsu_valid = 1'b0;
  logic         lsu_ready;
  logic [5:0]   lsu_warp = '0;
  logic [31:0]  lsu_pc = '0;
  logic [3:0]   lsu_mask = '0;
  logic [131:0] lsu_addr = '0;

  logic         ev_inst_accepted;
  logic         train_valid;
  logic [5:0]   train_warp;
  logic [32:0]  train_addr;
  logic [6:0]   pw_index;
  logic [12:0]  pw_tag;
  logic [5:0]   iw_index;
  logic [8:0]   iw_tag;

  logic         pw_ev_valid;
  logic [6:0]   pw_ev_index;
  logic [32:0]  pw_ev_addr;
  logic [15:0]  pw_ev_stride;
  logic         iw_ev_valid;
  logic [5:0]   iw_ev_index;
  logic [32:0]  iw_ev_addr;
  logic [13:0]  iw_ev_stride;

  always #0.5555 clk = ~clk;

  l1pf_intake u_intake (
    .clk             (clk),
    .rst             (rst),
    .rst_next        (rst_next),
    .scan_en         (1'b0),
    .cfg_enable      (cfg_enable),
    .lsu_valid       (lsu_valid),
    .lsu_ready       (lsu_ready),
    .lsu_warp        (lsu_warp),
    .lsu_pc          (lsu_pc),
    .lsu_mask        (lsu_mask),
    .lsu_addr        (lsu_addr),
    .ev_inst_accepted(ev_inst_accepted),
    .train_valid     (train_valid),
    .train_warp      (train_warp),
    .train_addr      (train_addr),
    .pw_index        (pw_index),
    .pw_tag          (pw_tag),
    .iw_index        (iw_index),
    .iw_tag          (iw_tag)
  );

  l1pf_warp_trainer u_pw (
    .clk               (clk),
    .rst               (rst),
    .cfg_conf_threshold(cfg_conf_threshold),
    .in_valid          (train_valid),
    .in_index          (pw_index),
    .in_tag            (pw_tag),
    .in_addr           (train_addr),
    .ev_valid          (pw_ev_valid),
    .ev_index          (pw_ev_index),
    .ev_addr           (pw_ev_addr),
    .ev_stride         (pw_ev_stride)
  );

  l1pf_iw_trainer u_iw (
    .clk               (clk),
    .rst               (rst),
    .cfg_conf_threshold(cfg_conf_threshold),
    .cfg_iw_enable     (cfg_iw_enable),
    .in_valid          (train_valid),
    .in_index          (iw_index),
    .in_tag            (iw_tag),
    .in_warp           (train_warp),
    .in_addr           (train_addr),
    .ev_valid          (iw_ev_valid),
    .ev_index          (iw_ev_index),
    .ev_addr           (iw_ev_addr),
    .ev_stride         (iw_ev_stride)
  );

  // reference tables
  bit          m_pw_valid  [128];
  logic [12:0] m_pw_tag    [128];
  logic [32:0] m_pw_last   [128];
  logic [15:0] m_pw_stride [128];
  logic [1:0]  m_pw_conf   [128];
  bit          m_iw_valid  [64];
  logic [8:0]  m_iw_tag    [64];
  logic [5:0]  m_iw_warp   [64];
  logic [32:0] m_iw_base   [64];
  logic [13:0] m_iw_stride [64];
  logic [1:0]  m_iw_conf   [64];

  typedef struct {
    int          due;
    bit          pw_event;
    logic [6:0]  pw_index;
    logic [32:0] pw_addr;
    logic [15:0] pw_stride;
    bit          iw_event;
    logic [5:0]  iw_index;
    logic [32:0] iw_addr;
    logic [13:0] iw_stride;
  } expect_t;

  expect_t expected [$];

  int cycle;
  int errors;
  int checked;
  int pw_events;
  int iw_events;
  int pw_replaced;
  int iw_replaced;
  int pw_confident;
  int same_entry_gap [1:4];
  int recent_index [1:4];
  bit recent_valid [1:4];

  // instruction seen by the model in the cycle the intake loads I1
  bit          model_take;
  logic [5:0]  model_warp;
  logic [31:0] model_pc;
  logic [3:0]  model_mask;
  logic [131:0] model_addr;

  function automatic logic [32:0] lane(input logic [3:0] mask, input logic [131:0] addr);
    if (mask[0])
      return addr[32:0];
    if (mask[1])
      return addr[65:33];
    if (mask[2])
      return addr[98:66];
    return addr[131:99];
  endfunction

  function automatic bit fits(input longint value, input int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    return (value >= -limit) && (value < limit);
  endfunction

  function automatic void age_recent();
    for (int gap = 4; gap > 1; gap--) begin
      recent_valid[gap] = recent_valid[gap-1];
      recent_index[gap] = recent_index[gap-1];
    end
    recent_valid[1] = 1'b0;
  endfunction

  task automatic model_step(input logic [5:0] warp, input logic [31:0] pc, input logic [32:0] addr);
    expect_t     e;
    logic [6:0]  pi;
    logic [12:0] pt;
    logic [5:0]  ii;
    logic [8:0]  it;
    longint      delta;

    pi = {warp, ^pc[11:4]};
    pt = pc[16:4];
    ii = pc[9:4] ^ pc[15:10];
    it = pc[24:16];
    e.due       = cycle + LATENCY - 1;
    e.pw_event  = 1'b0;
    e.iw_event  = 1'b0;
    e.pw_index  = pi;
    e.pw_addr   = addr;
    e.iw_index  = ii;
    e.iw_addr   = addr;

    // same-entry spacing, to see that every forwarding distance is reached
    for (int gap = 1; gap <= 4; gap++)
      if (recent_valid[gap] && recent_index[gap] == int'(pi))
        same_entry_gap[gap]++;
    age_recent();
    recent_valid[1] = 1'b1;
    recent_index[1] = int'(pi);

    // per warp
    if (!m_pw_valid[pi] || m_pw_tag[pi] != pt) begin
      if (m_pw_valid[pi])
        pw_replaced++;
      m_pw_valid[pi]  = 1'b1;
      m_pw_tag[pi]    = pt;
      m_pw_last[pi]   = addr;
      m_pw_stride[pi] = '0;
      m_pw_conf[pi]   = '0;
    end else begin
      delta = longint'(addr) - longint'(m_pw_last[pi]);
      if (delta != 0) begin
        if (fits(delta, 16) && delta == longint'($signed(m_pw_stride[pi]))) begin
          if (m_pw_conf[pi] != 2'd3)
            m_pw_conf[pi] = m_pw_conf[pi] + 2'd1;
          pw_confident++;
        end else begin
          m_pw_stride[pi] = fits(delta, 16) ? delta[15:0] : 16'd0;
          m_pw_conf[pi]   = '0;
        end
        m_pw_last[pi] = addr;
        e.pw_event = (m_pw_conf[pi] >= cfg_conf_threshold) && (m_pw_stride[pi] != 0);
      end
    end
    e.pw_stride = m_pw_stride[pi];

    // inter warp
    if (!m_iw_valid[ii] || m_iw_tag[ii] != it) begin
      if (m_iw_valid[ii])
        iw_replaced++;
      m_iw_valid[ii]  = 1'b1;
      m_iw_tag[ii]    = it;
      m_iw_warp[ii]   = warp;
      m_iw_base[ii]   = addr;
      m_iw_stride[ii] = '0;
      m_iw_conf[ii]   = '0;
    end else if (warp == m_iw_warp[ii] + 6'd1) begin
      delta = longint'(addr) - longint'(m_iw_base[ii]);
      if (fits(delta, 14) && delta == longint'($signed(m_iw_stride[ii]))) begin
        if (m_iw_conf[ii] != 2'd3)
          m_iw_conf[ii] = m_iw_conf[ii] + 2'd1;
      end else begin
        m_iw_stride[ii] = fits(delta, 14) ? delta[13:0] : 14'd0;
        m_iw_conf[ii]   = '0;
      end
      m_iw_warp[ii] = warp;
      m_iw_base[ii] = addr;
      e.iw_event = cfg_iw_enable && (m_iw_conf[ii] >= cfg_conf_threshold) && (m_iw_stride[ii] != 0);
    end else if (warp != m_iw_warp[ii]) begin
      m_iw_warp[ii] = warp;
      m_iw_base[ii] = addr;
    end
    e.iw_stride = m_iw_stride[ii];

    expected.push_back(e);
  endtask

  task automatic model_reset();
    for (int i = 0; i < 128; i++)
      m_pw_valid[i] = 1'b0;
    for (int i = 0; i < 64; i++)
      m_iw_valid[i] = 1'b0;
    for (int gap = 1; gap <= 4; gap++)
      recent_valid[gap] = 1'b0;
    expected.delete();
  endtask

  // model follows the instruction one edge after the port register loads
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      model_reset();
      model_take <= 1'b0;
    end else begin
      model_take <= lsu_valid && lsu_ready;
      model_warp <= lsu_warp;
      model_pc   <= lsu_pc;
      model_mask <= lsu_mask;
      model_addr <= lsu_addr;
      if (model_take && cfg_enable && model_mask != 4'b0000)
        model_step(model_warp, model_pc, lane(model_mask, model_addr));
      else
        age_recent();
    end
  end

  // same-row reads that the models answer with X, which forwarding must cover
  int unknown_reads;

  always @(negedge clk) begin
    if (u_pw.s2_valid === 1'b1 && $isunknown(u_pw.read_entry))
      unknown_reads++;
    if (u_iw.s2_valid === 1'b1 && $isunknown(u_iw.read_entry))
      unknown_reads++;
  end

  // output check between edges
  always @(negedge clk) begin
    if (!rst) begin
      if (expected.size() != 0 && expected[0].due == cycle) begin
        expect_t e;
        e = expected.pop_front();
        checked++;
        if (pw_ev_valid !== e.pw_event
            || (e.pw_event && (pw_ev_index !== e.pw_index || pw_ev_addr !== e.pw_addr || pw_ev_stride !== e.pw_stride))) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: per-warp event %b %h %h %h, expected %b %h %h %h", cycle,
                     pw_ev_valid, pw_ev_index, pw_ev_addr, pw_ev_stride,
                     e.pw_event, e.pw_index, e.pw_addr, e.pw_stride);
        end
        if (iw_ev_valid !== e.iw_event
            || (e.iw_event && (iw_ev_index !== e.iw_index || iw_ev_addr !== e.iw_addr || iw_ev_stride !== e.iw_stride))) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: inter-warp event %b %h %h %h, expected %b %h %h %h", cycle,
                     iw_ev_valid, iw_ev_index, iw_ev_addr, iw_ev_stride,
                     e.iw_event, e.iw_index, e.iw_addr, e.iw_stride);
        end
        pw_events += int'(e.pw_event);
        iw_events += int'(e.iw_event);
      end else if (pw_ev_valid !== 1'b0 || iw_ev_valid !== 1'b0) begin
        errors++;
        if (errors < 10)
          $display("cycle %0d: event with no instruction due (%b %b)", cycle, pw_ev_valid, iw_ev_valid);
      end
      if (lsu_ready !== 1'b1) begin
        errors++;
        $display("cycle %0d: lsu_ready low out of reset", cycle);
      end
    end else if (lsu_ready !== 1'b0) begin
      errors++;
      $display("cycle %0d: lsu_ready high in reset", cycle);
    end
  end

  // stimulus
  logic [31:0] pc_pool [8];
  logic [32:0] stream_addr [64][8];
  logic [15:0] stream_step [64][8];
  logic [32:0] iw_base [8];
  logic [13:0] iw_step [8];
  int          current_pc;
  logic [31:0] directed_pc [1:4];
  bit          directed_clash;
  int          current_warp;

  task automatic drive_instruction(input int mode);
    int          w;
    int          p;
    int          lane_number;
    logic [32:0] a;
    logic [3:0]  mask;
    int          roll;

    if ($urandom_range(0, 4) == 0)
      current_pc = $urandom_range(0, 7);
    if ($urandom_range(0, 2) == 0)
      current_warp = $urandom_range(0, 3);
    p = current_pc;
    if (mode == 0) begin
      // a few warps and PCs in bursts, mostly constant strides
      w = current_warp;
      roll = $urandom_range(0, 99);
      if (roll < 70)
        a = stream_addr[w][p] + {{17{stream_step[w][p][15]}}, stream_step[w][p]};
      else if (roll < 78)
        a = stream_addr[w][p];
      else if (roll < 86)
        a = stream_addr[w][p] + 33'($urandom_range(0, 40)) - 33'd20;
      else if (roll < 92) begin
        stream_step[w][p] = 16'($urandom_range(0, 64)) - 16'd32;
        a = stream_addr[w][p] + {{17{stream_step[w][p][15]}}, stream_step[w][p]};
      end else if (roll < 96)
        a = stream_addr[w][p] + 33'h0_0001_0000 + 33'($urandom_range(0, 3));
      else
        a = {$urandom, 1'b0};
      stream_addr[w][p] = a;
    end else begin
      // warps in order along a per-PC stride
      w = (mode - 1) % 8;
      if ($urandom_range(0, 9) == 0)
        w = $urandom_range(0, 7);
      a = iw_base[p] + 33'(w) * {{19{iw_step[p][13]}}, iw_step[p]};
      if ($urandom_range(0, 19) == 0)
        a = a + 33'd1;
    end

    mask = 4'($urandom_range(0, 15));
    if ($urandom_range(0, 3) != 0)
      mask[0] = 1'b1;
    lane_number = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;

    lsu_warp = 6'(w);
    lsu_pc   = pc_pool[p];
    lsu_mask = mask;
    for (int l = 0; l < 4; l++)
      lsu_addr[33*l +: 33] = (l == lane_number) ? a : {$urandom, 1'b1};
  endtask

  // fresh entries trained with every spacing up to the macro's round trip
  task automatic directed_spacing(input int first_warp);
    logic [32:0] a;
    for (int gap = 1; gap <= 4; gap++) begin
      a = {$urandom, 1'b0};
      for (int n = 0; n < 10; n++) begin
        lsu_valid = 1'b1;
        lsu_warp  = (n < 5) ? 6'(first_warp + gap) : 6'(first_warp + n);
        lsu_pc    = (n < 5) ? pc_pool[0] : directed_pc[gap];
        lsu_mask  = 4'b0001;
        lsu_addr  = {99'd0, a + 33'(7 * n)};
        @(posedge clk) #0.1;
        lsu_valid = 1'b0;
        repeat (gap - 1) @(posedge clk) #0.1;
      end
    end
  endtask

  initial begin
    int seed;
    int threshold;
    int mode;
    int mode_left;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("threshold=%d", threshold))
      threshold = 2;
    void'($urandom(seed));
    cfg_conf_threshold = 2'(threshold);
    cfg_iw_enable      = ($urandom_range(0, 3) != 0);

    // pc pool with per-warp slot and inter-warp index collisions
    pc_pool[0] = $urandom & 32'h01ff_fff0;
    pc_pool[1] = pc_pool[0] ^ 32'h0001_0000;
    pc_pool[2] = pc_pool[0] ^ 32'h0000_0030;
    pc_pool[3] = pc_pool[0] ^ 32'h0100_0000;
    pc_pool[4] = $urandom & 32'h01ff_fff0;
    pc_pool[5] = pc_pool[4] ^ 32'h0000_4000;
    pc_pool[6] = $urandom & 32'h01ff_fff0;
    pc_pool[7] = $urandom & 32'h01ff_fff0;
    // PCs of their own inter-warp entries for the directed spacing
    for (int gap = 1; gap <= 4; gap++)
      do begin
        directed_pc[gap] = $urandom & 32'h01ff_fff0;
        directed_clash = 1'b0;
        for (int p = 0; p < 8; p++)
          if ((pc_pool[p][9:4] ^ pc_pool[p][15:10]) == (directed_pc[gap][9:4] ^ directed_pc[gap][15:10]))
            directed_clash = 1'b1;
        for (int other = 1; other < gap; other++)
          if ((directed_pc[other][9:4] ^ directed_pc[other][15:10]) == (directed_pc[gap][9:4] ^ directed_pc[gap][15:10]))
            directed_clash = 1'b1;
      end while (directed_clash);
    for (int w = 0; w < 64; w++)
      for (int p = 0; p < 8; p++) begin
        stream_addr[w][p] = {$urandom, 1'b0};
        stream_step[w][p] = 16'($urandom_range(1, 8));
      end
    for (int p = 0; p < 8; p++) begin
      iw_base[p] = {$urandom, 1'b0};
      iw_step[p] = 14'($urandom_range(0, 200)) - 14'd100;
    end
    model_reset();

    repeat (4) @(posedge clk) #0.1;
    rst_next = 1'b0;

    directed_spacing(20);
    mode = 0;
    mode_left = 0;
    for (int t = 0; t < CYCLES; t++) begin
      @(posedge clk) #0.1;
      if (t == CYCLES / 2) begin
        // reset in mid traffic
        rst_next = 1'b1;
        lsu_valid = 1'b1;
        repeat (3) @(posedge clk) #0.1;
        rst_next = 1'b0;
        directed_spacing(40);
      end
      if (t > CYCLES / 4 && t < CYCLES / 4 + 200)
        cfg_enable = (t / 17) % 2 == 0;
      else
        cfg_enable = 1'b1;
      if (mode_left == 0) begin
        mode = ($urandom_range(0, 2) == 0) ? 1 : 0;
        mode_left = $urandom_range(10, 60);
      end
      mode_left--;
      if (mode != 0)
        mode = (mode % 8) + 1;
      lsu_valid = ($urandom_range(0, 9) < 8);
      drive_instruction(mode);
    end
    @(posedge clk) #0.1;
    lsu_valid = 1'b0;
    repeat (12) @(posedge clk) #0.1;
    if (expected.size() != 0) begin
      errors++;
      $display("%0d expected results never came out", expected.size());
    end

    // final tables
    for (int i = 0; i < 128; i++) begin
      if (u_pw.entry_valid[i] !== m_pw_valid[i]) begin
        errors++;
        $display("per-warp entry %0d valid %b, expected %b", i, u_pw.entry_valid[i], m_pw_valid[i]);
      end else if (m_pw_valid[i]
                   && u_pw.u_table.g_128x64.u_macro.mem[i] !== {m_pw_tag[i], m_pw_last[i], m_pw_stride[i], m_pw_conf[i]}) begin
        errors++;
        $display("per-warp entry %0d %h, expected %h", i, u_pw.u_table.g_128x64.u_macro.mem[i],
                 {m_pw_tag[i], m_pw_last[i], m_pw_stride[i], m_pw_conf[i]});
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (u_iw.entry_valid[i] !== m_iw_valid[i]) begin
        errors++;
        $display("inter-warp entry %0d valid %b, expected %b", i, u_iw.entry_valid[i], m_iw_valid[i]);
      end else if (m_iw_valid[i]
                   && u_iw.u_table.g_64x64.u_macro.mem[i] !== {m_iw_tag[i], m_iw_warp[i], m_iw_base[i], m_iw_stride[i], m_iw_conf[i]}) begin
        errors++;
        $display("inter-warp entry %0d %h, expected %h", i, u_iw.u_table.g_64x64.u_macro.mem[i],
                 {m_iw_tag[i], m_iw_warp[i], m_iw_base[i], m_iw_stride[i], m_iw_conf[i]});
      end
    end

    $display("checked %0d instructions, events per-warp %0d inter-warp %0d, stride hits %0d, replaced %0d %0d",
             checked, pw_events, iw_events, pw_confident, pw_replaced, iw_replaced);
    $display("same entry at distance 1 %0d, 2 %0d, 3 %0d, 4 %0d",
             same_entry_gap[1], same_entry_gap[2], same_entry_gap[3], same_entry_gap[4]);
    $display("reads returned as unknown %0d", unknown_reads);
    if ($test$plusargs("four_state") && unknown_reads == 0) begin
      errors++;
      $display("no read of a row written at the same edge");
    end
    for (int gap = 1; gap <= 4; gap++)
      if (same_entry_gap[gap] == 0) begin
        errors++;
        $display("no same-entry pair at distance %0d", gap);
      end
    if (pw_events == 0 || iw_events == 0 && cfg_iw_enable || pw_replaced == 0 || iw_replaced == 0)
      errors++;
    if (errors == 0)
      $display("PASS train_tb seed %0d threshold %0d", seed, threshold);
    else
      $display("FAIL train_tb seed %0d threshold %0d: %0d errors", seed, threshold, errors);
    $finish;
  end

endmodule
