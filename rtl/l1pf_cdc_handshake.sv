module l1pf_cdc_handshake #(
  parameter int                WIDTH       = 1,
  parameter logic [WIDTH-1:0]  RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_reset,
  input  logic             src_start,
  input  logic             src_abort,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  output logic             src_busy,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_reset,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_held,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             release_wait;
  logic [WIDTH-1:0] hold;
  logic             ack_seen;
  logic             request_seen;
  logic             ack;

  // Rules that keep a reset of either side safe:
  // - a new request starts only once the acknowledge is seen low, since a
  //   reset of the source can leave the destination still acknowledging
  // - hold has no reset and is loaded only at a start, so it never moves
  //   while the destination can still take it
  // - the destination takes a request that is high when its reset ends as
  //   a new one, since a reset of the destination drops its acknowledge

  // source side
  l1pf_sync u_ack_sync (
    .clk(src_clk),
    .d  (ack),
    .q  (ack_seen)
  );

  assign src_ready = !request && !release_wait && !ack_seen;
  assign src_busy  = request || release_wait;
  assign src_done  = request && ack_seen;

  always_ff @(posedge src_clk) begin
    if (src_reset) begin
      request      <= 1'b0;
      release_wait <= 1'b0;
    end else if (src_ready && src_start) begin
      request <= 1'b1;
    end else if (request && (ack_seen || src_abort)) begin
      request      <= 1'b0;
      release_wait <= 1'b1;
    end else if (release_wait && !ack_seen) begin
      release_wait <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_ready && src_start && !src_reset)
      hold <= src_data;
  end

  // destination side
  l1pf_sync u_request_sync (
    .clk(dst_clk),
    .d  (request),
    .q  (request_seen)
  );

  assign dst_load = request_seen && !ack && !dst_reset;
  assign dst_held = hold;

  always_ff @(posedge dst_clk) begin
    if (dst_reset)
      ack <= 1'b0;
    else
      ack <= request_seen;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_reset)
      dst_data <= RESET_VALUE;
    else if (dst_load)
      dst_data <= hold;
  end

endmodule
