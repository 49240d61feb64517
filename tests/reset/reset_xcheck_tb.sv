`timescale 1ns/100fs

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.7;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  // the internal reset rises at the third or fourth edge after the pin falls, and
  // the state behind it is cleared one edge later
  localparam int ACTED_EDGES = 5;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  wire lsu_ready;
  wire l1_probe_ready;
  wire l1_fill_valid;
  wire l1_fill_hit;
  wire l1_fill_beat;
  wire l2_req_valid;
  wire l2_fill_ready;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  // functional mode, every interface idle
  l1pf dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .lsu_valid(1'b0),
    .lsu_ready(lsu_ready),
    .lsu_warp(6'd0),
    .lsu_pc(32'd0),
    .lsu_mask(4'd0),
    .lsu_addr(132'd0),
    .l1_probe_valid(1'b0),
    .l1_probe_ready(l1_probe_ready),
    .l1_probe_op(2'd0),
    .l1_probe_addr(33'd0),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_hit(l1_fill_hit),
    .l1_fill_beat(l1_fill_beat),
    .l1_fill_data(),
    .l1_missq_count(6'd0),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(1'b0),
    .l2_req_addr(),
    .l2_req_id(),
    .l2_fill_valid(1'b0),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(5'd0),
    .l2_fill_beat(1'b0),
    .l2_fill_data(512'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  localparam int CORE_OUTPUTS = 15;
  localparam int APB_OUTPUTS = 3;
  wire [CORE_OUTPUTS-1:0] core_outputs = {lsu_ready, l1_probe_ready, l1_fill_valid, l1_fill_hit, l1_fill_beat,
                                          l2_req_valid, l2_fill_ready, scan_out[7:0]};
  wire [APB_OUTPUTS-1:0] apb_outputs = {apb_pready, apb_pslverr, scan_out[8]};
  string core_names [CORE_OUTPUTS] = '{"lsu_ready", "l1_probe_ready", "l1_fill_valid", "l1_fill_hit",
                                       "l1_fill_beat", "l2_req_valid", "l2_fill_ready", "scan_out[7]", "scan_out[6]",
                                       "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]",
                                       "scan_out[0]"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr", "scan_out[8]"};

  // the scan outputs are ANDed with scan_en, which the bench holds low, so they count like any other
  wire [CORE_OUTPUTS-1:0] core_watched = core_outputs;
  wire [APB_OUTPUTS-1:0] apb_watched = apb_outputs;

  string phase = "start";
  int core_edges = -1;
  int apb_edges = -1;
  bit core_acted = 1'b0;
  bit apb_acted = 1'b0;
  int unknown_count = 0;
  bit unknown_at_start = 1'b0;

  // edges are counted from the fall of the pin; a domain is checked from
  // then on, through the later resets too
  always @(negedge core_rst_n) core_edges = 0;
  always @(negedge apb_rst_n) apb_edges = 0;

  always @(posedge core_clk)
    if (core_edges >= 0 && ++core_edges >= ACTED_EDGES) core_acted = 1'b1;

  always @(posedge apb_clk)
    if (apb_edges >= 0 && ++apb_edges >= ACTED_EDGES) apb_acted = 1'b1;

  // outputs are read mid-cycle, away from the edges that launch them
  always @(negedge core_clk) begin
    if (^core_watched === 1'bx && !core_acted) unknown_at_start = 1'b1;
    if (core_acted)
      for (int bit_index = 0; bit_index < CORE_OUTPUTS; bit_index++)
        if ($isunknown(core_watched[CORE_OUTPUTS - 1 - bit_index]))
          report(core_names[bit_index], core_watched[CORE_OUTPUTS - 1 - bit_index]);
  end

  always @(negedge apb_clk) begin
    if (^apb_watched === 1'bx && !apb_acted) unknown_at_start = 1'b1;
    if (apb_acted)
      for (int bit_index = 0; bit_index < APB_OUTPUTS; bit_index++)
        if ($isunknown(apb_watched[APB_OUTPUTS - 1 - bit_index]))
          report(apb_names[bit_index], apb_watched[APB_OUTPUTS - 1 - bit_index]);
  end

  // the first unknown sample of each output in each phase is printed
  int unknown_samples [string];

  function automatic void report(string name, logic value);
    string key = {phase, ": ", name};
    unknown_count++;
    if (!unknown_samples.exists(key)) begin
      unknown_samples[key] = 0;
      $display("X  %0.1f ns  %s is %b after its reset acted", $realtime, key, value);
    end
    unknown_samples[key]++;
  endfunction

  task automatic hold_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic hold_apb_reset();
    apb_rst_n = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD);
    apb_rst_n = 1'b1;
  endtask

  // each reset alone at its shortest, then both together; the pins change a
  // quarter cycle after a falling core edge, clear of both clocks' rising edges
  task automatic settle(int apb_cycles);
    repeat (apb_cycles) @(posedge apb_clk);
    @(negedge core_clk);
    #(CORE_PERIOD / 4);
  endtask

  initial begin
    $display("scan outputs checked");
    settle(5);
    $display("before any reset: core outputs %b, apb outputs %b", core_outputs, apb_outputs);
    phase = "core reset alone";
    $display("%s: %0d core cycles", phase, CORE_RESET_CYCLES);
    hold_core_reset();
    settle(20);

    phase = "apb reset alone";
    $display("%s: %0d apb cycles", phase, APB_RESET_CYCLES);
    hold_apb_reset();
    settle(20);

    phase = "both resets";
    $display("%s: together", phase);
    fork
      hold_core_reset();
      hold_apb_reset();
    join
    settle(20);

    if (!unknown_at_start)
      $error("every control output was known before any reset, so the start was not unknown");
    if (!core_acted || !apb_acted)
      $error("a reset did not act");
    foreach (unknown_samples[key])
      $display("X  %s: %0d samples", key, unknown_samples[key]);
    if (unknown_count)
      $error("%0d samples of control outputs unknown after their reset acted", unknown_count);
    $display("RESET %s", unknown_count == 0 && unknown_at_start && core_acted && apb_acted ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(5us);
    $error("watchdog: the sequence did not end");
    $display("RESET FAIL");
    $finish;
  end

endmodule
