module l1pf_sram_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  localparam int AW = (DEPTH == 128) ? 7 : (DEPTH == 64) ? 6 : 5
) (
  input  logic             clk,
  input  logic             ren,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata,
  input  logic             wen,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata
);

  // the write mask is tied high here so that it needs no hold buffers
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .raddr_in (raddr),
      .waddr_in (waddr),
      .rdata_out(rdata),
      .ren_in   (ren),
      .wen_in   (wen),
      .wdata_in (wdata),
      .wmask_in ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .raddr_in (raddr),
      .waddr_in (waddr),
      .rdata_out(rdata),
      .ren_in   (ren),
      .wen_in   (wen),
      .wdata_in (wdata),
      .wmask_in ({WIDTH{1'b1}})
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .raddr_in (raddr),
      .waddr_in (waddr),
      .rdata_out(rdata),
      .ren_in   (ren),
      .wen_in   (wen),
      .wdata_in (wdata),
      .wmask_in ({WIDTH{1'b1}})
    );
  end

endmodule
