module l1pf_stream_engine #(
  parameter int NUM_STREAMS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [5:0]  l1_missq_count,
  input  logic        cfg_enable,
  input  logic [2:0]  cfg_init_degree,
  input  logic [2:0]  cfg_max_degree,
  input  logic [2:0]  cfg_throttle_degree,
  input  logic [5:0]  cfg_missq_threshold,

  input  logic        pw_ev_valid,
  input  logic [6:0]  pw_ev_index,
  input  logic [32:0] pw_ev_addr,
  input  logic [15:0] pw_ev_stride,
  input  logic        iw_ev_valid,
  input  logic [5:0]  iw_ev_index,
  input  logic [32:0] iw_ev_addr,
  input  logic [13:0] iw_ev_stride,

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [32:0] cand_addr,
  output logic [4:0]  cand_stream,

  input  logic        ans_valid,
  input  logic [4:0]  ans_stream,
  input  logic [1:0]  ans_code,
  input  logic        useful_valid,
  input  logic [4:0]  useful_stream,
  input  logic        unused_valid,
  input  logic [4:0]  unused_stream,

  output logic        ev_inst_trained,
  output logic        ev_stream_alloc
);

  // stands in for the stream engine in the buffer benches; the bench
  // drives the candidate port through these variables
  logic        drive_valid;
  logic [32:0] drive_addr;
  logic [4:0]  drive_stream;

  initial begin
    drive_valid  = 1'b0;
    drive_addr   = '0;
    drive_stream = '0;
  end

  assign cand_valid      = drive_valid;
  assign cand_addr       = drive_addr;
  assign cand_stream     = drive_stream;
  assign ev_inst_trained = 1'b0;
  assign ev_stream_alloc = 1'b0;

endmodule
