module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // A write replaces the word. The kit's own model ORs the new data into
  // the old word, which no real memory does.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'b0 && (we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int row = 0; row < 256; row++)
        mem[row] <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
  end

  // read data are registered, old word on a write, X without an enable
  always @(posedge clk) begin
    if (ce_in !== 1'b1)
      rd_out <= 'x;
    else if (^addr_in === 1'bx)
      rd_out <= 'x;
    else
      rd_out <= mem[addr_in];
  end

endmodule
