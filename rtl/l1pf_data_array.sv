module l1pf_data_array
  import l1pf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_next,
  input  logic                   scan_en,

  // L2 fill port
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [ID_BITS-1:0]     l2_fill_id,
  input  logic                   l2_fill_beat,
  input  logic [BEAT_BITS-1:0]   l2_fill_data,

  // in-flight entry of the beat in the north register
  output logic [NUM_ENTRIES-1:0] lookup_hot,
  input  logic                   lookup_live,
  input  logic [SET_BITS-1:0]    lookup_set,
  input  logic [WAY_BITS-1:0]    lookup_way,

  // fill beat written at this edge
  output logic                   fill_write,
  output logic [NUM_ENTRIES-1:0] fill_hot,
  output logic                   fill_beat,
  output logic [SET_BITS-1:0]    fill_set,
  output logic [WAY_BITS-1:0]    fill_way,
  output logic                   ev_stale,

  // responses from the probe compare
  input  logic                   enqueue,
  input  logic                   enqueue_hit,
  input  logic [SET_BITS-1:0]    enqueue_set,
  input  logic [WAY_BITS-1:0]    enqueue_way,
  output logic [1:0]             queue_count_next,
  output logic                   hit_held,
  output logic                   drain_done,
  output logic [SET_BITS-1:0]    drain_set,
  output logic [WAY_BITS-1:0]    drain_way,

  // L1 fill port
  output logic                   l1_fill_valid,
  output logic                   l1_fill_hit,
  output logic                   l1_fill_beat,
  output logic [BEAT_BITS-1:0]   l1_fill_data
);

`ifdef L1PF_W256
  // two 256x256 macros, bits 255:0 and 511:256 of each beat, each with its own address
  localparam int PAIRS  = 2;
  localparam int MACROS = 2;
`else
  localparam int PAIRS  = 4;
  localparam int MACROS = 8;
`endif

  logic                             north_valid;
  logic [NUM_ENTRIES-1:0]           north_hot;
  logic                             north_beat;
  logic [BEAT_BITS-1:0]             north_data;
  logic                             north_clk;
  logic                             north_live;

  logic                             skid_valid;
  logic [NUM_ENTRIES-1:0]           skid_hot;
  logic                             skid_beat;
  logic [SET_BITS-1:0]              skid_set;
  logic [WAY_BITS-1:0]              skid_way;
  logic [BEAT_BITS-1:0]             skid_data;
  logic                             skid_clk;
  logic                             skid_load;

  logic                             head_valid;
  logic                             head_hit;
  logic [PAIRS-1:0][SET_BITS-1:0]   head_set;
  logic [PAIRS-1:0][WAY_BITS-1:0]   head_way;
  logic [1:0]                       tail_valid;
  logic [1:0]                       tail_hit;
  logic [1:0][SET_BITS-1:0]         tail_set;
  logic [1:0][WAY_BITS-1:0]         tail_way;
  logic [1:0]                       tail_load;
  logic                             tail_shift;
  logic                             head_free;
  logic                             head_valid_next;
  logic [1:0]                       tail_valid_next;

  logic                             second_beat;
  logic                             fill_waiting;
  logic                             drain_start;
  logic                             drain_read;
  logic                             miss_out;
  logic                             pop;

  logic [BEAT_BITS-1:0]             write_data;
  logic [PAIRS-1:0][ARRAY_ADDR-1:0] pair_addr;
  logic [BEAT_BITS-1:0]             read_data;

  logic                             token_valid;
  logic                             token_hit;
  logic                             token_beat;
  logic                             near_valid;
  logic                             near_hit;
  logic                             near_beat;
  logic [BEAT_BITS-1:0]             near_data;
  logic                             near_clk;
  logic                             out_clk;

  // north port register
  always_ff @(posedge clk) begin
    l2_fill_ready <= !reset_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      north_valid <= 1'b0;
    else
      north_valid <= l2_fill_valid && l2_fill_ready;
  end

  l1pf_clock_gate u_north_gate (
    .clk      (clk),
    .enable   (l2_fill_valid),
    .scan_en  (scan_en),
    .gated_clk(north_clk)
  );

  // the id is decoded at the port, so the entry lookup is a plain and-or
  always_ff @(posedge north_clk) begin
    for (int e = 0; e < NUM_ENTRIES; e++)
      north_hot[e] <= l2_fill_id == ID_BITS'(e);
    north_beat <= l2_fill_beat;
    north_data <= l2_fill_data;
  end

  // a beat whose id names no live entry is dropped here
  assign lookup_hot = north_hot;
  assign north_live = north_valid && lookup_live;
  assign ev_stale   = north_valid && !lookup_live;

  // Array slot. The second beat of a drain goes first, then a waiting fill,
  // then the queue head. A fill waits at most one cycle, in the skid.
  assign fill_waiting = skid_valid || north_live;
  assign drain_start  = head_valid && head_hit && !second_beat && !fill_waiting;
  assign drain_read   = drain_start || second_beat;
  assign fill_write   = fill_waiting && !second_beat;
  assign miss_out     = head_valid && !head_hit && !second_beat;
  assign hit_held     = head_valid && head_hit && !second_beat && fill_waiting;
  assign pop          = second_beat || miss_out;

  assign fill_hot   = skid_valid ? skid_hot : north_hot;
  assign fill_beat  = skid_valid ? skid_beat : north_beat;
  assign fill_set   = skid_valid ? skid_set : lookup_set;
  assign fill_way   = skid_valid ? skid_way : lookup_way;
  assign write_data = skid_valid ? skid_data : north_data;

  always_ff @(posedge clk) begin
    if (reset)
      second_beat <= 1'b0;
    else
      second_beat <= drain_start;
  end

  // skid register
  assign skid_load = north_live && !(fill_write && !skid_valid);

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_load || (skid_valid && !fill_write);
  end

  l1pf_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_hot  <= north_hot;
    skid_beat <= north_beat;
    skid_set  <= lookup_set;
    skid_way  <= lookup_way;
    skid_data <= north_data;
  end

  // Response queue: the head, then two tail entries, oldest first. When the
  // head leaves, every entry moves up one place and a new response takes the
  // first place left free.
  assign head_free       = !head_valid || pop;
  assign head_valid_next = head_free ? (tail_valid[0] || enqueue) : 1'b1;

  always_comb begin
    if (head_free) begin
      tail_valid_next[0] = tail_valid[1] || (tail_valid[0] && enqueue);
      tail_valid_next[1] = tail_valid[1] && enqueue;
      tail_shift         = tail_valid[1];
      tail_load[0]       = !tail_valid[1] && tail_valid[0] && enqueue;
      tail_load[1]       = tail_valid[1] && enqueue;
    end else begin
      tail_valid_next[0] = tail_valid[0] || enqueue;
      tail_valid_next[1] = tail_valid[1] || (tail_valid[0] && enqueue);
      tail_shift         = 1'b0;
      tail_load[0]       = !tail_valid[0] && enqueue;
      tail_load[1]       = tail_valid[0] && !tail_valid[1] && enqueue;
    end
  end

  assign queue_count_next = 2'(head_valid_next) + 2'(tail_valid_next[0]) + 2'(tail_valid_next[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && tail_valid[0])
      head_hit <= tail_hit[0];
    else if (head_free)
      head_hit <= enqueue_hit;
  end

  // The head's set and way are kept in one copy for each pair of macros (for
  // each wide macro in the wide layout), placed beside it to drive its address
  // over a short wire. The keep attribute stops synthesis from merging the
  // equal copies into one.
  for (genvar p = 0; p < PAIRS; p++) begin : g_head
    logic [SET_BITS-1:0] copy_set;
    logic [WAY_BITS-1:0] copy_way;

    (* keep *)
    always_ff @(posedge clk) begin
      if (head_free && tail_valid[0]) begin
        copy_set <= tail_set[0];
        copy_way <= tail_way[0];
      end else if (head_free) begin
        copy_set <= enqueue_set;
        copy_way <= enqueue_way;
      end
    end

    assign head_set[p] = copy_set;
    assign head_way[p] = copy_way;
  end

  always_ff @(posedge clk) begin
    if (tail_shift) begin
      tail_hit[0] <= tail_hit[1];
      tail_set[0] <= tail_set[1];
      tail_way[0] <= tail_way[1];
    end else if (tail_load[0]) begin
      tail_hit[0] <= enqueue_hit;
      tail_set[0] <= enqueue_set;
      tail_way[0] <= enqueue_way;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load[1]) begin
      tail_hit[1] <= enqueue_hit;
      tail_set[1] <= enqueue_set;
      tail_way[1] <= enqueue_way;
    end
  end

  assign drain_done = second_beat;
  assign drain_set  = head_set[0];
  assign drain_way  = head_way[0];

  // macros, one address per pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_addr[p] = drain_read ? {head_set[p], head_way[p], second_beat} : {fill_set, fill_way, fill_beat};
  end

`ifdef L1PF_W256
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    l1pf_sram_wide u_data (
      .clk   (clk),
      .enable(drain_read || fill_write),
      .write (fill_write),
      .addr  (pair_addr[m]),
      .wdata (write_data[256*m +: 256]),
      .rdata (read_data[256*m +: 256])
    );
  end
`else
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    l1pf_sram_sp u_data (
      .clk   (clk),
      .enable(drain_read || fill_write),
      .write (fill_write),
      .addr  (pair_addr[m / 2]),
      .wdata (write_data[64*m +: 64]),
      .rdata (read_data[64*m +: 64])
    );
  end
`endif

  // Output pipeline. A token for each beat read or each miss, then the read
  // data beside the macros, then the west output register.
  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      near_valid  <= 1'b0;
    end else begin
      token_valid <= drain_read || miss_out;
      near_valid  <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_hit  <= drain_read;
    token_beat <= second_beat;
    near_hit   <= token_hit;
    near_beat  <= token_beat;
  end

  l1pf_clock_gate u_near_gate (
    .clk      (clk),
    .enable   (token_valid && token_hit),
    .scan_en  (scan_en),
    .gated_clk(near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset_next)
      l1_fill_valid <= 1'b0;
    else
      l1_fill_valid <= near_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_fill_hit  <= 1'b0;
      l1_fill_beat <= 1'b0;
    end else if (near_valid) begin
      l1_fill_hit  <= near_hit;
      l1_fill_beat <= near_beat;
    end
  end

  l1pf_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (near_valid),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  // a miss leaves zeros on the data
  always_ff @(posedge out_clk) begin
    l1_fill_data <= near_hit ? near_data : '0;
  end

endmodule
