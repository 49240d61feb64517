module l1pf_iw_trainer (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  cfg_conf_threshold,
  input  logic        cfg_iw_enable,

  input  logic        in_valid,
  input  logic [5:0]  in_index,
  input  logic [8:0]  in_tag,
  input  logic [5:0]  in_warp,
  input  logic [32:0] in_addr,

  output logic        ev_valid,
  output logic [5:0]  ev_index,
  output logic [32:0] ev_addr,
  output logic [13:0] ev_stride
);

  typedef struct packed {
    logic [8:0]  tag;
    logic [5:0]  warp;
    logic [32:0] base;
    logic [13:0] stride;
    logic [1:0]  conf;
  } entry_t;

  logic [63:0]  entry_valid;
  entry_t       read_entry;

  logic         s2_valid;
  logic [5:0]   s2_index;
  logic [8:0]   s2_tag;
  logic [5:0]   s2_warp;
  logic [32:0]  s2_addr;
  logic         s2_entry_valid;

  logic         s3_valid;
  logic [5:0]   s3_index;
  logic [8:0]   s3_tag;
  logic [5:0]   s3_warp;
  logic [32:0]  s3_addr;
  logic         op_valid;
  entry_t       op_entry;
  logic         fwd;
  logic         fwd_tag_equal;
  logic         fwd_next_warp;
  logic         fwd_same_warp;
  logic [33:0]  fwd_delta_addr;
  logic [33:0]  fwd_delta_base;

  logic         s4_valid;
  logic [5:0]   s4_index;
  entry_t       s4_entry;
  logic         s4_kept;
  logic         s4_event;

  logic         w_valid;
  logic [5:0]   w_index;
  entry_t       w_entry;

  logic         s2_hit_s4;
  logic         s2_hit_w;
  entry_t       s2_operand;
  logic [32:0]  s3_operand_base;

  logic         hit;
  logic         next_warp;
  logic         same_warp;
  logic [33:0]  delta;
  logic         fits;
  logic         equal;
  logic [13:0]  stride;
  logic [1:0]   conf;
  logic [1:0]   conf_up;
  entry_t       result;
  logic         result_kept;
  logic         result_event;

  // entry table, read at I1 and written from the I4 register
  l1pf_sram_1r1w #(
    .DEPTH(64),
    .WIDTH(64)
  ) u_table (
    .clk  (clk),
    .ren  (in_valid),
    .raddr(in_index),
    .rdata(read_entry),
    .wen  (s4_valid),
    .waddr(s4_index),
    .wdata(s4_entry)
  );

  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= '0;
    else if (s4_valid)
      entry_valid[s4_index] <= 1'b1;
  end

  // I2: macro data returns
  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s2_index       <= in_index;
    s2_tag         <= in_tag;
    s2_warp        <= in_warp;
    s2_addr        <= in_addr;
    s2_entry_valid <= entry_valid[in_index];
  end

  // results written at the edges just before and at this read replace the read data
  assign s2_hit_s4 = s4_valid && (s4_index == s2_index);
  assign s2_hit_w  = w_valid && (w_index == s2_index);

  always_comb begin
    if (s2_hit_s4)
      s2_operand = s4_entry;
    else if (s2_hit_w)
      s2_operand = w_entry;
    else
      s2_operand = read_entry;
  end

  // The instruction in I3 leaves its own warp as base warp, and as base
  // address either its own address or, for a repeat of the base warp, its
  // operand's, so both deltas are taken here and I4 picks one.
  assign s3_operand_base = fwd ? s4_entry.base : op_entry.base;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_index       <= s2_index;
    s3_tag         <= s2_tag;
    s3_warp        <= s2_warp;
    s3_addr        <= s2_addr;
    op_valid       <= s2_hit_s4 || s2_hit_w || s2_entry_valid;
    op_entry       <= s2_operand;
    fwd            <= s3_valid && (s3_index == s2_index);
    fwd_tag_equal  <= s3_tag == s2_tag;
    fwd_next_warp  <= s2_warp == s3_warp + 6'd1;
    fwd_same_warp  <= s2_warp == s3_warp;
    fwd_delta_addr <= {1'b0, s2_addr} - {1'b0, s3_addr};
    fwd_delta_base <= {1'b0, s2_addr} - {1'b0, s3_operand_base};
  end

  // I3: operand select
  always_comb begin
    if (fwd) begin
      hit       = fwd_tag_equal;
      next_warp = fwd_next_warp;
      same_warp = fwd_same_warp;
      delta     = s4_kept ? fwd_delta_base : fwd_delta_addr;
      stride    = s4_entry.stride;
      conf      = s4_entry.conf;
    end else begin
      hit       = op_valid && (op_entry.tag == s3_tag);
      next_warp = s3_warp == op_entry.warp + 6'd1;
      same_warp = s3_warp == op_entry.warp;
      delta     = {1'b0, s3_addr} - {1'b0, op_entry.base};
      stride    = op_entry.stride;
      conf      = op_entry.conf;
    end
  end

  assign fits    = delta[33:13] == {21{delta[13]}};
  assign equal   = fits && (delta[13:0] == stride);
  assign conf_up = (conf == 2'd3) ? 2'd3 : conf + 2'd1;

  // I3: entry update
  always_comb begin
    result.tag    = s3_tag;
    result.warp   = s3_warp;
    result.base   = s3_addr;
    result.stride = stride;
    result.conf   = conf;
    result_kept   = 1'b0;
    result_event  = 1'b0;
    if (!hit) begin
      result.stride = 14'd0;
      result.conf   = 2'd0;
    end else if (next_warp) begin
      if (equal) begin
        result.conf = conf_up;
      end else begin
        result.stride = fits ? delta[13:0] : 14'd0;
        result.conf   = 2'd0;
      end
      result_event = (result.conf >= cfg_conf_threshold) && (result.stride != 14'd0);
    end else if (same_warp) begin
      result.base = s3_operand_base;
      result_kept = 1'b1;
    end
  end

  // I4: result register, written back and sent on as an event
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_event <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_event <= s3_valid && result_event && cfg_iw_enable;
    end
  end

  always_ff @(posedge clk) begin
    s4_index <= s3_index;
    s4_entry <= result;
    s4_kept  <= result_kept;
  end

  // copy of the write in flight
  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else
      w_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    w_index <= s4_index;
    w_entry <= s4_entry;
  end

  assign ev_valid  = s4_event;
  assign ev_index  = s4_index;
  assign ev_addr   = s4_entry.base;
  assign ev_stride = s4_entry.stride;

endmodule
