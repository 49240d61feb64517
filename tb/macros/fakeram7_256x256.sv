module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  // A write replaces the word, where the kit's own model ORs it into the old
  // one. An unknown write enable or address spoils every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'b0 && (we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int row = 0; row < 256; row++)
        mem[row] <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
  end

  // read data registered at the clock edge, the old word on a write, X
  // without an enable or with an unknown address
  always @(posedge clk) begin
    if (ce_in !== 1'b1)
      rd_out <= 'x;
    else if (^addr_in === 1'bx)
      rd_out <= 'x;
    else
      rd_out <= mem[addr_in];
  end

endmodule
