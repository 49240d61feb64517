module proof (
  input logic clk,
  input logic rst
);

  logic issued;
  logic issued_before;
  logic started = 1'b0;

  // inputs left open are free in every cycle
  l1pf_issue_path u_path (
    .clk(clk),
    .rst(rst)
  );

  assign issued = u_path.u_stream_engine.issued[4];

  always_ff @(posedge clk) begin
    started       <= 1'b1;
    issued_before <= issued;
  end

  always_comb begin
    if (!started)
      assume (rst);
    else
      assert (!(issued && issued_before));
  end

endmodule
