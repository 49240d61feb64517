module proof (
  input logic clk,
  input logic rst
);

  logic       trigger;
  logic [2:0] gold_ahead;
  logic [2:0] gate_ahead;
  logic       started = 1'b0;

  // inputs left open are free in every cycle
  miter u_miter (
    .in_clk      (clk),
    .in_rst      (rst),
    .trigger     (trigger),
    .\gold.ahead (gold_ahead),
    .\gate.ahead (gate_ahead)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (rst && !trigger && (gold_ahead == gate_ahead));
    else
      assert (!trigger);
  end

endmodule
