module l1pf_warp_trainer (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  cfg_conf_threshold,

  input  logic        in_valid,
  input  logic [6:0]  in_index,
  input  logic [12:0] in_tag,
  input  logic [32:0] in_addr,

  output logic        ev_valid,
  output logic [6:0]  ev_index,
  output logic [32:0] ev_addr,
  output logic [15:0] ev_stride
);

  typedef struct packed {
    logic [12:0] tag;
    logic [32:0] last;
    logic [15:0] stride;
    logic [1:0]  conf;
  } entry_t;

  logic [127:0] entry_valid;
  entry_t       read_entry;

  logic         s2_valid;
  logic [6:0]   s2_index;
  logic [12:0]  s2_tag;
  logic [32:0]  s2_addr;
  logic         s2_entry_valid;

  logic         s3_valid;
  logic [6:0]   s3_index;
  logic [12:0]  s3_tag;
  logic [32:0]  s3_addr;
  logic         op_valid;
  entry_t       op_entry;
  logic         fwd;
  logic         fwd_tag_equal;
  logic [15:0]  fwd_delta;
  logic         fwd_fits;
  logic         fwd_zero;

  logic         s4_valid;
  logic [6:0]   s4_index;
  entry_t       s4_entry;
  logic         s4_event;

  logic         w_valid;
  logic [6:0]   w_index;
  entry_t       w_entry;

  logic         s2_hit_s4;
  logic         s2_hit_w;
  entry_t       s2_operand;
  logic [33:0]  s2_fwd_delta;

  logic [33:0]  mem_delta;
  logic         mem_hit;
  logic         mem_fits;
  logic         mem_equal;
  logic         fwd_equal;
  logic         hit;
  logic         zero;
  logic         fits;
  logic         equal;
  logic [15:0]  delta;
  logic [15:0]  stride;
  logic [1:0]   conf;
  logic [1:0]   conf_up;
  logic [15:0]  new_stride;
  logic [1:0]   new_conf;
  logic         new_event;

  // entry table, read at I1 and written from the I4 register
  l1pf_sram_1r1w #(
    .DEPTH(128),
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
    s2_addr        <= in_addr;
    s2_entry_valid <= entry_valid[in_index];
  end

  // The two results written at the edges just before and at this read are
  // not in the read data (the second reads as X), so they replace it here.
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

  // The result of the instruction now in I3 reaches I4 too late for the read,
  // and its last address is that instruction's own address, so the delta
  // against it is taken here and only stride and confidence go round the loop.
  assign s2_fwd_delta = {1'b0, s2_addr} - {1'b0, s3_addr};

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_index      <= s2_index;
    s3_tag        <= s2_tag;
    s3_addr       <= s2_addr;
    op_valid      <= s2_hit_s4 || s2_hit_w || s2_entry_valid;
    op_entry      <= s2_operand;
    fwd           <= s3_valid && (s3_index == s2_index);
    fwd_tag_equal <= s3_tag == s2_tag;
    fwd_delta     <= s2_fwd_delta[15:0];
    fwd_fits      <= s2_fwd_delta[33:15] == {19{s2_fwd_delta[15]}};
    fwd_zero      <= s2_fwd_delta == 34'd0;
  end

  // I3: delta against the table operand
  assign mem_delta = {1'b0, s3_addr} - {1'b0, op_entry.last};
  assign mem_hit   = op_valid && (op_entry.tag == s3_tag);
  assign mem_fits  = mem_delta[33:15] == {19{mem_delta[15]}};
  assign mem_equal = mem_fits && (mem_delta[15:0] == op_entry.stride);
  assign fwd_equal = fwd_fits && (fwd_delta == s4_entry.stride);

  // I3: operand select
  always_comb begin
    if (fwd) begin
      hit    = fwd_tag_equal;
      zero   = fwd_zero;
      fits   = fwd_fits;
      equal  = fwd_equal;
      delta  = fwd_delta;
      stride = s4_entry.stride;
      conf   = s4_entry.conf;
    end else begin
      hit    = mem_hit;
      zero   = mem_delta == 34'd0;
      fits   = mem_fits;
      equal  = mem_equal;
      delta  = mem_delta[15:0];
      stride = op_entry.stride;
      conf   = op_entry.conf;
    end
  end

  // I3: stride and confidence update
  assign conf_up = (conf == 2'd3) ? 2'd3 : conf + 2'd1;

  always_comb begin
    new_event = 1'b0;
    if (!hit) begin
      new_stride = 16'd0;
      new_conf   = 2'd0;
    end else if (zero) begin
      new_stride = stride;
      new_conf   = conf;
    end else if (equal) begin
      new_stride = stride;
      new_conf   = conf_up;
      new_event  = conf_up >= cfg_conf_threshold;
    end else begin
      new_stride = fits ? delta : 16'd0;
      new_conf   = 2'd0;
      new_event  = fits && (cfg_conf_threshold == 2'd0);
    end
  end

  // I4: result register, written back and sent on as an event
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_event <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_event <= s3_valid && new_event;
    end
  end

  always_ff @(posedge clk) begin
    s4_index        <= s3_index;
    s4_entry.tag    <= s3_tag;
    s4_entry.last   <= s3_addr;
    s4_entry.stride <= new_stride;
    s4_entry.conf   <= new_conf;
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
  assign ev_addr   = s4_entry.last;
  assign ev_stride = s4_entry.stride;

endmodule
