module l1pf_inflight
  import l1pf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // candidate compare (C1)
  input  logic [ADDR_BITS-1:0]         compare_addr,
  output logic                         compare_hit,

  // binding at C2
  output logic [ID_BITS:0]             free_count,
  output logic [ID_BITS-1:0]           free_id,
  input  logic                         alloc,
  input  logic [ID_BITS-1:0]           alloc_id,
  input  logic [ADDR_BITS-1:0]         alloc_addr,
  input  logic [WAY_BITS-1:0]          alloc_way,

  // fill beat in the north register
  input  logic [NUM_ENTRIES-1:0]       lookup_hot,
  output logic                         lookup_live,
  output logic [SET_BITS-1:0]          lookup_set,
  output logic [WAY_BITS-1:0]          lookup_way,

  // fill beat written to the array
  input  logic                         write,
  input  logic [NUM_ENTRIES-1:0]       write_hot,
  input  logic                         write_beat,
  output logic                         done
);

  logic [NUM_ENTRIES-1:0]                valid;
  logic [NUM_ENTRIES-1:0][1:0]           beat_seen;
  logic [NUM_ENTRIES-1:0][ADDR_BITS-1:0] line;
  logic [NUM_ENTRIES-1:0][WAY_BITS-1:0]  way;
  logic [NUM_ENTRIES-1:0]                entry_clk;
  logic [NUM_ENTRIES-1:0]                load;
  logic [NUM_ENTRIES-1:0]                finish;

  // line address compare
  always_comb begin
    compare_hit = 1'b0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      if (valid[e] && (line[e] == compare_addr))
        compare_hit = 1'b1;
    end
  end

  // lowest free entry
  always_comb begin
    free_id = '0;
    for (int e = NUM_ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e])
        free_id = ID_BITS'(e);
    end
  end

  // lookup by the fill id, one-hot
  always_comb begin
    lookup_live = 1'b0;
    lookup_set  = '0;
    lookup_way  = '0;
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      lookup_live = lookup_live | (lookup_hot[e] & valid[e]);
      lookup_set  = lookup_set | (line[e][SET_BITS-1:0] & {SET_BITS{lookup_hot[e]}});
      lookup_way  = lookup_way | (way[e] & {WAY_BITS{lookup_hot[e]}});
    end
  end

  // the entry is freed at the edge that writes its second beat
  always_comb begin
    for (int e = 0; e < NUM_ENTRIES; e++) begin
      load[e]   = alloc && (alloc_id == ID_BITS'(e));
      finish[e] = write && write_hot[e] && valid[e] && beat_seen[e][!write_beat];
    end
  end

  assign done = |finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid     <= '0;
      beat_seen <= '0;
    end else begin
      for (int e = 0; e < NUM_ENTRIES; e++) begin
        if (load[e]) begin
          valid[e]     <= 1'b1;
          beat_seen[e] <= 2'b00;
        end else if (finish[e]) begin
          valid[e] <= 1'b0;
        end else if (write && write_hot[e] && valid[e]) begin
          beat_seen[e][write_beat] <= 1'b1;
        end
      end
    end
  end

  // entry fields, each behind its own clock gate
  for (genvar e = 0; e < NUM_ENTRIES; e++) begin : g_entry
    l1pf_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[e]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [ADDR_BITS-1:0] entry_line;
    logic [WAY_BITS-1:0]  entry_way;

    always_ff @(posedge entry_clk[e]) begin
      entry_line <= alloc_addr;
      entry_way  <= alloc_way;
    end

    assign line[e] = entry_line;
    assign way[e]  = entry_way;
  end

  // free entries
  always_ff @(posedge clk) begin
    if (reset)
      free_count <= (ID_BITS + 1)'(NUM_ENTRIES);
    else if (alloc && !done)
      free_count <= free_count - 1'b1;
    else if (done && !alloc)
      free_count <= free_count + 1'b1;
  end

endmodule
