module l1pf
  import l1pf_pkg::*;
#(
  parameter int NUM_STREAMS = 24
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         lsu_valid,
  output logic         lsu_ready,
  input  logic [5:0]   lsu_warp,
  input  logic [31:0]  lsu_pc,
  input  logic [3:0]   lsu_mask,
  input  logic [131:0] lsu_addr,

  input  logic         l1_probe_valid,
  output logic         l1_probe_ready,
  input  logic [1:0]   l1_probe_op,
  input  logic [32:0]  l1_probe_addr,
  output logic         l1_fill_valid,
  output logic         l1_fill_hit,
  output logic         l1_fill_beat,
  output logic [511:0] l1_fill_data,
  input  logic [5:0]   l1_missq_count,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [32:0]  l2_req_addr,
  output logic [4:0]   l2_req_id,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [4:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [511:0] l2_fill_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                                 core_sync_reset_n;
  logic                                 core_reset_next;
  logic                                 core_reset;
  logic                                 apb_sync_reset_n;
  logic                                 apb_reset_next;
  logic                                 apb_reset;

  logic                                 cfg_enable;
  logic                                 cfg_iw_enable;
  logic [1:0]                           cfg_conf_threshold;
  logic [2:0]                           cfg_init_degree;
  logic [2:0]                           cfg_max_degree;
  logic [2:0]                           cfg_throttle_degree;
  logic [5:0]                           cfg_missq_threshold;

  logic                                 cand_ready;
  logic                                 ans_valid;
  logic [STREAM_BITS-1:0]               ans_stream;
  logic [1:0]                           ans_code;
  logic                                 useful_valid;
  logic [STREAM_BITS-1:0]               useful_stream;
  logic                                 unused_valid;
  logic [STREAM_BITS-1:0]               unused_stream;

  logic                                 probe_request;
  logic [SET_BITS-1:0]                  probe_set;
  logic                                 probe_grant;
  logic                                 cand_request;
  logic                                 cand_priority;
  logic                                 cand_priority_next;
  logic [SET_BITS-1:0]                  cand_set;
  logic                                 cand_grant;
  logic [NUM_WAYS-1:0][TAG_BITS-1:0]    read_tag;
  logic [NUM_WAYS-1:0][STREAM_BITS-1:0] read_stream;
  logic [NUM_SETS-1:0]                  cand_set_hot;
  logic [NUM_WAYS-1:0][1:0]             cand_state;
  logic [WAY_BITS-1:0]                  cand_pointer;
  logic                                 reserve;
  logic [SET_BITS-1:0]                  reserve_set;
  logic [WAY_BITS-1:0]                  reserve_way;
  logic [NUM_WAYS-1:0]                  reserve_way_hot;
  logic [TAG_BITS-1:0]                  reserve_tag;
  logic [STREAM_BITS-1:0]               reserve_stream;

  logic                                 probe_next_valid;
  logic [1:0]                           probe_next_op;
  logic [SET_BITS-1:0]                  probe_next_set;
  logic [SET_BITS-1:0]                  compare_set;
  logic [NUM_SETS-1:0]                  compare_set_hot;
  logic [NUM_WAYS-1:0][1:0]             probe_state;
  logic [NUM_WAYS-1:0]                  probe_discard;
  logic                                 flush_drops;
  logic                                 drain_mark;
  logic [WAY_BITS-1:0]                  hit_way;
  logic                                 invalidate;
  logic [WAY_BITS-1:0]                  invalidate_way;
  logic                                 flush;
  logic                                 enqueue;
  logic                                 enqueue_hit;
  logic [1:0]                           queue_count_next;
  logic                                 hit_held;
  logic                                 drain_done;
  logic [SET_BITS-1:0]                  drain_set;
  logic [WAY_BITS-1:0]                  drain_way;

  logic [ADDR_BITS-1:0]                 compare_addr;
  logic                                 compare_hit;
  logic [ID_BITS:0]                     free_count;
  logic [ID_BITS-1:0]                   free_id;
  logic                                 alloc;
  logic [ID_BITS-1:0]                   alloc_id;
  logic [ADDR_BITS-1:0]                 alloc_addr;
  logic [WAY_BITS-1:0]                  alloc_way;
  logic [NUM_ENTRIES-1:0]               lookup_hot;
  logic                                 lookup_live;
  logic [SET_BITS-1:0]                  lookup_set;
  logic [WAY_BITS-1:0]                  lookup_way;
  logic                                 fill_write;
  logic [NUM_ENTRIES-1:0]               fill_hot;
  logic                                 fill_beat;
  logic [SET_BITS-1:0]                  fill_set;
  logic [WAY_BITS-1:0]                  fill_way;
  logic                                 fill_done;

  logic [NUM_COUNTERS-1:0]              events;
  logic                                 ev_request;
  logic                                 ev_present;
  logic                                 ev_lookup;
  logic                                 ev_hit;
  logic                                 ev_late;
  logic                                 ev_stale;
  logic                                 ev_dropped;
  logic                                 snapshot_load;
  logic [3:0]                           snapshot_index;
  logic [COUNTER_BITS-1:0]              snapshot_data;

  // Resets. Each domain's reset is one register behind its synchronizer, so
  // the ready registers, which take the synchronizer output, fall at the
  // same edge as the reset rises.
  l1pf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .sync_reset_n(core_sync_reset_n)
  );

  assign core_reset_next = !core_sync_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_next;
  end

  l1pf_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_n     (apb_rst_n),
    .sync_reset_n(apb_sync_reset_n)
  );

  assign apb_reset_next = !apb_sync_reset_n;

  always_ff @(posedge apb_clk) begin
    apb_reset <= apb_reset_next;
  end

  // training
  logic         train_valid;
  logic [5:0]   train_warp;
  logic [32:0]  train_addr;
  logic [6:0]   train_pw_index;
  logic [12:0]  train_pw_tag;
  logic [5:0]   train_iw_index;
  logic [8:0]   train_iw_tag;

  logic         pw_ev_valid;
  logic [6:0]   pw_ev_index;
  logic [32:0]  pw_ev_addr;
  logic [15:0]  pw_ev_stride;
  logic         iw_ev_valid;
  logic [5:0]   iw_ev_index;
  logic [32:0]  iw_ev_addr;
  logic [13:0]  iw_ev_stride;

  logic         cand_valid;
  logic [32:0]  cand_addr;
  logic [4:0]   cand_stream;
  logic         ev_inst_accepted;
  logic         ev_inst_trained;
  logic         ev_stream_alloc;

  l1pf_intake u_intake (
    .clk             (core_clk),
    .rst             (core_reset),
    .rst_next        (core_reset_next),
    .scan_en         (scan_en),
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
    .pw_index        (train_pw_index),
    .pw_tag          (train_pw_tag),
    .iw_index        (train_iw_index),
    .iw_tag          (train_iw_tag)
  );

  l1pf_warp_trainer u_warp_trainer (
    .clk               (core_clk),
    .rst               (core_reset),
    .cfg_conf_threshold(cfg_conf_threshold),
    .in_valid          (train_valid),
    .in_index          (train_pw_index),
    .in_tag            (train_pw_tag),
    .in_addr           (train_addr),
    .ev_valid          (pw_ev_valid),
    .ev_index          (pw_ev_index),
    .ev_addr           (pw_ev_addr),
    .ev_stride         (pw_ev_stride)
  );

  l1pf_iw_trainer u_iw_trainer (
    .clk               (core_clk),
    .rst               (core_reset),
    .cfg_conf_threshold(cfg_conf_threshold),
    .cfg_iw_enable     (cfg_iw_enable),
    .in_valid          (train_valid),
    .in_index          (train_iw_index),
    .in_tag            (train_iw_tag),
    .in_warp           (train_warp),
    .in_addr           (train_addr),
    .ev_valid          (iw_ev_valid),
    .ev_index          (iw_ev_index),
    .ev_addr           (iw_ev_addr),
    .ev_stride         (iw_ev_stride)
  );

  l1pf_stream_engine #(
    .NUM_STREAMS(NUM_STREAMS)
  ) u_stream_engine (
    .clk                (core_clk),
    .rst                (core_reset),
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

  // candidate filter and L2 requests
  l1pf_filter u_filter (
    .clk              (core_clk),
    .reset            (core_reset),
    .reset_next       (core_reset_next),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_addr        (cand_addr),
    .cand_stream      (cand_stream),
    .ans_valid        (ans_valid),
    .ans_stream       (ans_stream),
    .ans_code         (ans_code),
    .unused_valid     (unused_valid),
    .unused_stream    (unused_stream),
    .tag_request      (cand_request),
    .tag_priority     (cand_priority),
    .tag_priority_next(cand_priority_next),
    .tag_set          (cand_set),
    .tag_grant        (cand_grant),
    .read_tag         (read_tag),
    .read_stream      (read_stream),
    .state_set_hot    (cand_set_hot),
    .state            (cand_state),
    .pointer          (cand_pointer),
    .reserve          (reserve),
    .reserve_set      (reserve_set),
    .reserve_way      (reserve_way),
    .reserve_way_hot  (reserve_way_hot),
    .reserve_tag      (reserve_tag),
    .reserve_stream   (reserve_stream),
    .probe_next_valid (probe_next_valid),
    .probe_next_op    (probe_next_op),
    .probe_next_set   (probe_next_set),
    .hit_held         (hit_held),
    .compare_addr     (compare_addr),
    .compare_hit      (compare_hit),
    .free_count       (free_count),
    .free_id          (free_id),
    .alloc            (alloc),
    .alloc_id         (alloc_id),
    .alloc_addr       (alloc_addr),
    .alloc_way        (alloc_way),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .ev_request       (ev_request),
    .ev_present       (ev_present)
  );

  l1pf_inflight u_inflight (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .compare_addr(compare_addr),
    .compare_hit (compare_hit),
    .free_count  (free_count),
    .free_id     (free_id),
    .alloc       (alloc),
    .alloc_id    (alloc_id),
    .alloc_addr  (alloc_addr),
    .alloc_way   (alloc_way),
    .lookup_hot  (lookup_hot),
    .lookup_live (lookup_live),
    .lookup_set  (lookup_set),
    .lookup_way  (lookup_way),
    .write       (fill_write),
    .write_hot   (fill_hot),
    .write_beat  (fill_beat),
    .done        (fill_done)
  );

  // prefetch buffer
  l1pf_tag_array u_tag_array (
    .clk            (core_clk),
    .reset          (core_reset),
    .probe_request  (probe_request),
    .probe_set      (probe_set),
    .cand_request   (cand_request),
    .cand_priority  (cand_priority),
    .cand_set       (cand_set),
    .probe_grant    (probe_grant),
    .cand_grant     (cand_grant),
    .read_tag       (read_tag),
    .read_stream    (read_stream),
    .probe_set_hot  (compare_set_hot),
    .probe_state    (probe_state),
    .probe_discard  (probe_discard),
    .flush_drops    (flush_drops),
    .cand_set_hot   (cand_set_hot),
    .cand_state     (cand_state),
    .cand_pointer   (cand_pointer),
    .reserve        (reserve),
    .reserve_set    (reserve_set),
    .reserve_way    (reserve_way),
    .reserve_way_hot(reserve_way_hot),
    .reserve_tag    (reserve_tag),
    .reserve_stream (reserve_stream),
    .drain_mark     (drain_mark),
    .drain_mark_way (hit_way),
    .invalidate     (invalidate),
    .invalidate_way (invalidate_way),
    .flush          (flush),
    .fill_done      (fill_done),
    .fill_done_set  (fill_set),
    .fill_done_way  (fill_way),
    .drain_done     (drain_done),
    .drain_done_set (drain_set),
    .drain_done_way (drain_way)
  );

  l1pf_data_array u_data_array (
    .clk             (core_clk),
    .reset           (core_reset),
    .reset_next      (core_reset_next),
    .scan_en         (scan_en),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_ready   (l2_fill_ready),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .lookup_hot      (lookup_hot),
    .lookup_live     (lookup_live),
    .lookup_set      (lookup_set),
    .lookup_way      (lookup_way),
    .fill_write      (fill_write),
    .fill_hot        (fill_hot),
    .fill_beat       (fill_beat),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .ev_stale        (ev_stale),
    .enqueue         (enqueue),
    .enqueue_hit     (enqueue_hit),
    .enqueue_set     (compare_set),
    .enqueue_way     (hit_way),
    .queue_count_next(queue_count_next),
    .hit_held        (hit_held),
    .drain_done      (drain_done),
    .drain_set       (drain_set),
    .drain_way       (drain_way),
    .l1_fill_valid   (l1_fill_valid),
    .l1_fill_hit     (l1_fill_hit),
    .l1_fill_beat    (l1_fill_beat),
    .l1_fill_data    (l1_fill_data)
  );

  l1pf_probe u_probe (
    .clk               (core_clk),
    .reset             (core_reset),
    .reset_next        (core_reset_next),
    .scan_en           (scan_en),
    .l1_probe_valid    (l1_probe_valid),
    .l1_probe_ready    (l1_probe_ready),
    .l1_probe_op       (l1_probe_op),
    .l1_probe_addr     (l1_probe_addr),
    .tag_request       (probe_request),
    .tag_set           (probe_set),
    .tag_grant         (probe_grant),
    .cand_priority_next(cand_priority_next),
    .read_tag          (read_tag),
    .read_stream       (read_stream),
    .next_valid        (probe_next_valid),
    .next_op           (probe_next_op),
    .next_set          (probe_next_set),
    .compare_set       (compare_set),
    .compare_set_hot   (compare_set_hot),
    .state             (probe_state),
    .discard           (probe_discard),
    .flush_drops       (flush_drops),
    .drain_mark        (drain_mark),
    .hit_way           (hit_way),
    .invalidate        (invalidate),
    .invalidate_way    (invalidate_way),
    .flush             (flush),
    .enqueue           (enqueue),
    .enqueue_hit       (enqueue_hit),
    .queue_count_next  (queue_count_next),
    .useful_valid      (useful_valid),
    .useful_stream     (useful_stream),
    .ev_lookup         (ev_lookup),
    .ev_hit            (ev_hit),
    .ev_late           (ev_late),
    .ev_dropped        (ev_dropped)
  );

  // counters and registers
  always_comb begin
    events                 = '0;
    events[COUNT_ACCEPTED] = ev_inst_accepted;
    events[COUNT_TRAINED]  = ev_inst_trained;
    events[COUNT_STREAMS]  = ev_stream_alloc;
    events[COUNT_REQUESTS] = ev_request;
    events[COUNT_PRESENT]  = ev_present;
    events[COUNT_LOOKUPS]  = ev_lookup;
    events[COUNT_HITS]     = ev_hit;
    events[COUNT_LATE]     = ev_late;
    events[COUNT_USEFUL]   = useful_valid;
    events[COUNT_UNUSED]   = unused_valid;
    events[COUNT_STALE]    = ev_stale;
    events[COUNT_DROPPED]  = ev_dropped;
  end

  l1pf_counters u_counters (
    .clk           (core_clk),
    .reset         (core_reset),
    .events        (events),
    .snapshot_load (snapshot_load),
    .snapshot_index(snapshot_index),
    .snapshot_data (snapshot_data)
  );

  l1pf_apb_regs u_apb_regs (
    .apb_clk            (apb_clk),
    .apb_reset          (apb_reset),
    .apb_reset_next     (apb_reset_next),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .cfg_enable         (cfg_enable),
    .cfg_iw_enable      (cfg_iw_enable),
    .cfg_conf_threshold (cfg_conf_threshold),
    .cfg_init_degree    (cfg_init_degree),
    .cfg_max_degree     (cfg_max_degree),
    .cfg_throttle_degree(cfg_throttle_degree),
    .cfg_missq_threshold(cfg_missq_threshold),
    .snapshot_load      (snapshot_load),
    .snapshot_index     (snapshot_index),
    .snapshot_data      (snapshot_data)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
