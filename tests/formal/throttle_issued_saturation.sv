module proof (
  input logic        clk,
  input logic        rst,
  input logic [23:0] issued
);

  logic       trigger;
  logic [7:0] issued_count;
  logic [7:0] epoch_count;
  logic       issued_before;
  logic       started = 1'b0;

  // inputs left open are free in every cycle
  miter u_miter (
    .in_clk                         (clk),
    .in_rst                         (rst),
    .in_issued                      (issued),
    .trigger                        (trigger),
    .\gold_g_stream[4].issued_count (issued_count),
    .gold_epoch_count               (epoch_count)
  );

  always @(posedge clk) begin
    started       <= 1'b1;
    issued_before <= issued[4];
  end

  // the issue gap that the gap task proves on the stream engine and filter
  always @*
    assume (!(issued[4] && issued_before));

  // count bound: with no two issues in a row, an epoch counts at most 129
  always @* begin
    if (!started) begin
      assume (rst && !trigger);
    end else begin
      assert (!trigger);
      assert ({1'b0, issued_count} <= 9'd1 + ((9'd1 + {1'b0, epoch_count}) >> 1));
    end
  end

endmodule
