package l1pf_pkg;

  // line address and buffer geometry
  localparam int ADDR_BITS    = 33;
  localparam int SET_BITS     = 5;
  localparam int WAY_BITS     = 2;
  localparam int NUM_SETS     = 32;
  localparam int NUM_WAYS     = 4;
  localparam int TAG_BITS     = 28;
  localparam int TAG_WORD     = 46;
  localparam int STREAM_BITS  = 5;
  localparam int BEAT_BITS    = 512;
  localparam int ARRAY_ADDR   = 8;

  // in-flight table
  localparam int NUM_ENTRIES  = 32;
  localparam int ID_BITS      = 5;

  // no request is issued for this many cycles after a core reset
  localparam int QUIET_CYCLES = 1152;

  // probe operations
  localparam logic [1:0] OP_LOOKUP     = 2'd0;
  localparam logic [1:0] OP_INVALIDATE = 2'd1;
  localparam logic [1:0] OP_FLUSH      = 2'd2;

  // filter answers to a stream
  localparam logic [1:0] ANSWER_RETRY   = 2'd0;
  localparam logic [1:0] ANSWER_ISSUED  = 2'd1;
  localparam logic [1:0] ANSWER_PRESENT = 2'd2;

  // line states
  localparam logic [1:0] LINE_INVALID  = 2'd0;
  localparam logic [1:0] LINE_PENDING  = 2'd1;
  localparam logic [1:0] LINE_VALID    = 2'd2;
  localparam logic [1:0] LINE_DRAINING = 2'd3;

  // event counters
  localparam int COUNT_ACCEPTED  = 0;
  localparam int COUNT_TRAINED   = 1;
  localparam int COUNT_STREAMS   = 2;
  localparam int COUNT_REQUESTS  = 3;
  localparam int COUNT_PRESENT   = 4;
  localparam int COUNT_LOOKUPS   = 5;
  localparam int COUNT_HITS      = 6;
  localparam int COUNT_LATE      = 7;
  localparam int COUNT_USEFUL    = 8;
  localparam int COUNT_UNUSED    = 9;
  localparam int COUNT_STALE     = 10;
  localparam int COUNT_DROPPED   = 11;
  localparam int NUM_COUNTERS    = 12;
  localparam int COUNTER_BITS    = 32;

  // register map, word addresses (byte address bits 11:2)
  localparam logic [9:0] REG_CTRL     = 10'h000;
  localparam logic [9:0] REG_TRAIN    = 10'h001;
  localparam logic [9:0] REG_DEGREE   = 10'h002;
  localparam logic [9:0] REG_THROTTLE = 10'h003;
  localparam logic [9:0] REG_ID       = 10'h004;
  localparam logic [9:0] REG_STATUS   = 10'h005;
  localparam logic [9:0] REG_REVISION = 10'h006;
  localparam logic [9:0] REG_COUNTER  = 10'h040;
  localparam logic [31:0] ID_VALUE    = 32'h4C31_5046;

  // revision: the layout variant and its base layers' are fixed here, the metal one is wired to tie cells
`ifdef L1PF_W256
  localparam logic [7:0] LAYOUT_VARIANT = 8'h01;
  localparam logic [7:0] BASE_REVISION  = 8'h01;
`elsif L1PF_COMPACT
  localparam logic [7:0] LAYOUT_VARIANT = 8'h02;
  localparam logic [7:0] BASE_REVISION  = 8'h02;
`else
  localparam logic [7:0] LAYOUT_VARIANT = 8'h00;
  localparam logic [7:0] BASE_REVISION  = 8'h02;
`endif
  localparam logic [7:0] METAL_REVISION = 8'h00;

  // configuration word carried to the core clock
  localparam int CFG_ENABLE          = 0;
  localparam int CFG_IW_ENABLE       = 1;
  localparam int CFG_CONF_THRESHOLD  = 2;
  localparam int CFG_INIT_DEGREE     = 4;
  localparam int CFG_MAX_DEGREE      = 7;
  localparam int CFG_THROTTLE_DEGREE = 10;
  localparam int CFG_MISSQ_THRESHOLD = 13;
  localparam int CFG_BITS            = 19;

  localparam logic [CFG_BITS-1:0] CFG_DEFAULT = {6'd48, 3'd1, 3'd6, 3'd2, 2'd2, 1'b1, 1'b1};

endpackage
