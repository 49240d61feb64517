module l1pf_tag_array
  import l1pf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // read port, probes first unless the candidate has lost once
  input  logic                                 probe_request,
  input  logic [SET_BITS-1:0]                  probe_set,
  input  logic                                 cand_request,
  input  logic                                 cand_priority,
  input  logic [SET_BITS-1:0]                  cand_set,
  output logic                                 probe_grant,
  output logic                                 cand_grant,

  // words of the set read at the last edge
  output logic [NUM_WAYS-1:0][TAG_BITS-1:0]    read_tag,
  output logic [NUM_WAYS-1:0][STREAM_BITS-1:0] read_stream,

  // line state at the compare stages
  input  logic [NUM_SETS-1:0]                  probe_set_hot,
  output logic [NUM_WAYS-1:0][1:0]             probe_state,
  output logic [NUM_WAYS-1:0]                  probe_discard,
  output logic                                 flush_drops,
  input  logic [NUM_SETS-1:0]                  cand_set_hot,
  output logic [NUM_WAYS-1:0][1:0]             cand_state,
  output logic [WAY_BITS-1:0]                  cand_pointer,

  // way reservation
  input  logic                                 reserve,
  input  logic [SET_BITS-1:0]                  reserve_set,
  input  logic [WAY_BITS-1:0]                  reserve_way,
  input  logic [NUM_WAYS-1:0]                  reserve_way_hot,
  input  logic [TAG_BITS-1:0]                  reserve_tag,
  input  logic [STREAM_BITS-1:0]               reserve_stream,

  // probe operations, on the probe's set
  input  logic                                 drain_mark,
  input  logic [WAY_BITS-1:0]                  drain_mark_way,
  input  logic                                 invalidate,
  input  logic [WAY_BITS-1:0]                  invalidate_way,
  input  logic                                 flush,

  // completions
  input  logic                                 fill_done,
  input  logic [SET_BITS-1:0]                  fill_done_set,
  input  logic [WAY_BITS-1:0]                  fill_done_way,
  input  logic                                 drain_done,
  input  logic [SET_BITS-1:0]                  drain_done_set,
  input  logic [WAY_BITS-1:0]                  drain_done_way
);

  localparam int ENTRY_BITS = TAG_BITS + STREAM_BITS;

  logic [NUM_SETS-1:0][NUM_WAYS-1:0][1:0]  state;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0]       discard;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0][1:0]  state_next;
  logic [NUM_SETS-1:0][NUM_WAYS-1:0]       discard_next;
  logic [NUM_SETS-1:0][WAY_BITS-1:0]       pointer;

  logic                                    read_enable;
  logic [SET_BITS-1:0]                     read_set;
  logic [NUM_WAYS-1:0][TAG_WORD-1:0]       macro_word;
  logic [TAG_WORD-1:0]                     write_word;

  logic [NUM_WAYS-1:0]                     substitute;
  logic [ENTRY_BITS-1:0]                   last_word;

  // read port
  assign probe_grant = probe_request && !(cand_request && cand_priority);
  assign cand_grant  = cand_request && !probe_grant;
  assign read_enable = probe_grant || cand_grant;
  assign read_set    = cand_grant ? cand_set : probe_set;

  // one macro per way, written only when a way is reserved
  assign write_word = {{(TAG_WORD - ENTRY_BITS){1'b0}}, reserve_stream, reserve_tag};

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    l1pf_sram_1r1w #(
      .DEPTH(NUM_SETS),
      .WIDTH(TAG_WORD)
    ) u_tags (
      .clk  (clk),
      .ren  (read_enable),
      .raddr(read_set),
      .rdata(macro_word[w]),
      .wen  (reserve && reserve_way_hot[w]),
      .waddr(reserve_set),
      .wdata(write_word)
    );
  end

  // The macro gives no defined word for a row read and written at the same
  // edge, so the last write is kept and replaces that way's word at the
  // compare. The select is registered at the read edge to keep it off the
  // path from the macro.
  always_ff @(posedge clk) begin
    if (reserve)
      last_word <= write_word[ENTRY_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < NUM_WAYS; w++)
      substitute[w] <= reserve && reserve_way_hot[w] && (reserve_set == read_set);
  end

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      if (substitute[w]) begin
        read_tag[w]    = last_word[TAG_BITS-1:0];
        read_stream[w] = last_word[ENTRY_BITS-1:TAG_BITS];
      end else begin
        read_tag[w]    = macro_word[w][TAG_BITS-1:0];
        read_stream[w] = macro_word[w][ENTRY_BITS-1:TAG_BITS];
      end
    end
  end

  // State views. The stages hold their set one-hot, which keeps the wide
  // select off the set register's output.
  always_comb begin
    probe_state   = '0;
    probe_discard = '0;
    cand_state    = '0;
    cand_pointer  = '0;
    for (int s = 0; s < NUM_SETS; s++) begin
      probe_state   = probe_state | (state[s] & {(2 * NUM_WAYS){probe_set_hot[s]}});
      probe_discard = probe_discard | (discard[s] & {NUM_WAYS{probe_set_hot[s]}});
      cand_state    = cand_state | (state[s] & {(2 * NUM_WAYS){cand_set_hot[s]}});
      cand_pointer  = cand_pointer | (pointer[s] & {WAY_BITS{cand_set_hot[s]}});
    end
  end

  always_comb begin
    flush_drops = 1'b0;
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (state[s][w] == LINE_VALID)
          flush_drops = 1'b1;
        if (state[s][w] == LINE_PENDING && !discard[s][w])
          flush_drops = 1'b1;
      end
    end
  end

  // Line state. A reservation, a completed fill and a completed drain never
  // meet on one line, and the filter holds a reservation back while the
  // probe works on the same set, so the reservation, which is decided last
  // in the cycle, is applied after the other events. An invalidate or flush
  // that meets the completing fill of a pending line leaves it invalid.
  always_comb begin
    for (int s = 0; s < NUM_SETS; s++) begin
      for (int w = 0; w < NUM_WAYS; w++) begin
        logic here_reserve;
        logic here_fill;
        logic here_drain;
        logic here_mark;
        logic here_drop;
        here_reserve = reserve && cand_set_hot[s] && reserve_way_hot[w];
        here_fill    = fill_done && (fill_done_set == SET_BITS'(s)) && (fill_done_way == WAY_BITS'(w));
        here_drain   = drain_done && (drain_done_set == SET_BITS'(s)) && (drain_done_way == WAY_BITS'(w));
        here_mark    = drain_mark && probe_set_hot[s] && (drain_mark_way == WAY_BITS'(w));
        here_drop    = flush || (invalidate && probe_set_hot[s] && (invalidate_way == WAY_BITS'(w)));
        state_next[s][w]   = state[s][w];
        discard_next[s][w] = discard[s][w];
        if (here_fill) begin
          state_next[s][w]   = (discard[s][w] || here_drop) ? LINE_INVALID : LINE_VALID;
          discard_next[s][w] = 1'b0;
        end else if (here_drain) begin
          state_next[s][w] = LINE_INVALID;
        end else if (here_mark) begin
          state_next[s][w] = LINE_DRAINING;
        end else if (here_drop && (state[s][w] == LINE_VALID)) begin
          state_next[s][w] = LINE_INVALID;
        end else if (here_drop && (state[s][w] == LINE_PENDING)) begin
          discard_next[s][w] = 1'b1;
        end
        if (here_reserve) begin
          state_next[s][w]   = LINE_PENDING;
          discard_next[s][w] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state   <= '0;
      discard <= '0;
    end else begin
      state   <= state_next;
      discard <= discard_next;
    end
  end

  // replacement pointer, one past the way last reserved
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SETS; s++) begin
      if (reset)
        pointer[s] <= '0;
      else if (reserve && cand_set_hot[s])
        pointer[s] <= reserve_way + 1'b1;
    end
  end

endmodule
