module l1pf_throttle #(
  parameter int NUM_STREAMS = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [5:0]                 l1_missq_count,
  input  logic [2:0]                 cfg_init_degree,
  input  logic [2:0]                 cfg_max_degree,
  input  logic [2:0]                 cfg_throttle_degree,
  input  logic [5:0]                 cfg_missq_threshold,

  input  logic [NUM_STREAMS-1:0]     alloc,
  input  logic [NUM_STREAMS-1:0]     issued,
  input  logic [NUM_STREAMS-1:0]     useful,

  output logic [3*NUM_STREAMS-1:0]   degree
);

  logic [5:0] missq_count;
  logic [7:0] epoch_count;
  logic       epoch_end;
  logic       throttled;

  always_ff @(posedge clk) begin
    missq_count <= l1_missq_count;
  end

  // 256-cycle epoch
  always_ff @(posedge clk) begin
    if (rst)
      epoch_count <= 8'd0;
    else
      epoch_count <= epoch_count + 8'd1;
  end

  assign epoch_end = epoch_count == 8'd255;
  assign throttled = missq_count > cfg_missq_threshold;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic [2:0] base_degree;
    logic [2:0] next_degree;
    logic [2:0] limited_degree;
    logic [2:0] effective_degree;
    logic [2:0] degree_out;
    logic [7:0] issued_count;
    logic [7:0] useful_count;
    logic [9:0] useful_x4;
    logic [9:0] issued_x3;
    logic [8:0] useful_x2;
    logic       raise;
    logic       lower;

    // accuracy over the epoch
    assign useful_x4 = {useful_count, 2'b00};
    assign issued_x3 = {1'b0, issued_count, 1'b0} + {2'b00, issued_count};
    assign useful_x2 = {useful_count, 1'b0};
    assign raise = (issued_count != 8'd0) && (useful_x4 >= issued_x3);
    assign lower = (issued_count != 8'd0) && (useful_x2 < {1'b0, issued_count});

    always_comb begin
      next_degree = base_degree;
      if (alloc[s])
        next_degree = cfg_init_degree;
      else if (epoch_end && raise && (base_degree < cfg_max_degree))
        next_degree = base_degree + 3'd1;
      else if (epoch_end && lower && (base_degree > 3'd1))
        next_degree = base_degree - 3'd1;
    end

    assign limited_degree   = (next_degree < cfg_throttle_degree) ? next_degree : cfg_throttle_degree;
    assign effective_degree = throttled ? limited_degree : next_degree;

    always_ff @(posedge clk) begin
      if (rst) begin
        base_degree <= 3'd0;
        degree_out  <= 3'd0;
      end else begin
        base_degree <= next_degree;
        degree_out  <= effective_degree;
      end
    end

    assign degree[3*s +: 3] = degree_out;

    // a count event in the cycle that clears the counts opens the new epoch
    always_ff @(posedge clk) begin
      if (rst || alloc[s]) begin
        issued_count <= 8'd0;
        useful_count <= 8'd0;
      end else if (epoch_end) begin
        issued_count <= {7'd0, issued[s]};
        useful_count <= {7'd0, useful[s]};
      end else begin
        if (issued[s] && (issued_count != 8'hff))
          issued_count <= issued_count + 8'd1;
        if (useful[s] && (useful_count != 8'hff))
          useful_count <= useful_count + 8'd1;
      end
    end
  end

endmodule
