module l1pf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  // The pin is sampled like any other asynchronous input, so assertion also
  // waits two edges. The clock must run while the pin is low.
  logic stage_n;

  always_ff @(posedge clk) begin
    stage_n      <= reset_n;
    sync_reset_n <= stage_n;
  end

endmodule
