`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam real PERIOD = 10.0;

  logic shift_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  always #(PERIOD / 2) shift_clk = !shift_clk;

  // functional inputs idle, resets released, both clocks from one shift clock
  l1pf dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .apb_clk(shift_clk),
    .apb_rst_n(1'b1),
    .lsu_valid(1'b0),
    .lsu_ready(),
    .lsu_warp(6'd0),
    .lsu_pc(32'd0),
    .lsu_mask(4'd0),
    .lsu_addr(132'd0),
    .l1_probe_valid(1'b0),
    .l1_probe_ready(),
    .l1_probe_op(2'd0),
    .l1_probe_addr(33'd0),
    .l1_fill_valid(),
    .l1_fill_hit(),
    .l1_fill_beat(),
    .l1_fill_data(),
    .l1_missq_count(6'd0),
    .l2_req_valid(),
    .l2_req_ready(1'b0),
    .l2_req_addr(),
    .l2_req_id(),
    .l2_fill_valid(1'b0),
    .l2_fill_ready(),
    .l2_fill_id(5'd0),
    .l2_fill_beat(1'b0),
    .l2_fill_data(512'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a fill of 0011 over the whole chain, then a single one at an offset of
  // its own, so that two crossed chains of one length still differ
  function automatic logic pattern(int chain, int shift);
    int length = LENGTH[chain];
    if (shift < length) return shift[1];
    return shift == length + 1 + 3 * chain;
  endfunction

  int longest = 0;
  int mismatches [NUM_CHAINS];
  int first_bad [NUM_CHAINS];
  logic first_seen [NUM_CHAINS];
  logic first_wanted [NUM_CHAINS];

  initial begin
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    // bit n enters at shift edge n and leaves after exactly LENGTH edges
    for (int shift = 0; shift < 3 * longest; shift++) begin
      foreach (LENGTH[chain])
        scan_in[chain] = pattern(chain, shift) === 1'b1;
      @(posedge shift_clk);
      #(PERIOD / 2);
      foreach (LENGTH[chain]) begin
        int sent;
        logic wanted;
        sent = shift + 1 - LENGTH[chain];
        if (sent < 0 || sent >= 2 * LENGTH[chain]) continue;
        wanted = pattern(chain, sent) ^ INVERT[chain];
        if (scan_out[chain] !== wanted) begin
          if (mismatches[chain] == 0) begin
            first_bad[chain] = sent;
            first_seen[chain] = scan_out[chain];
            first_wanted[chain] = wanted;
          end
          mismatches[chain]++;
        end
      end
    end

    foreach (LENGTH[chain]) begin
      if (mismatches[chain] == 0)
        $display("chain %0d pass: %0d bits back after %0d shifts, %s", chain, 2 * LENGTH[chain], LENGTH[chain],
                 INVERT[chain] ? "inverted" : "true");
      else
        $display("chain %0d FAIL: %0d of %0d bits wrong, first bit %0d came out %b for %b", chain,
                 mismatches[chain], 2 * LENGTH[chain], first_bad[chain], first_seen[chain], first_wanted[chain]);
    end
    $display("SCAN %s", mismatches.sum() == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
