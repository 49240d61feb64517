module l1pf_apb_regs
  import l1pf_pkg::*;
(
  input  logic                    apb_clk,
  input  logic                    apb_reset,
  input  logic                    apb_reset_next,
  input  logic                    scan_en,

  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  input  logic                    core_clk,
  input  logic                    core_reset,
  output logic                    cfg_enable,
  output logic                    cfg_iw_enable,
  output logic [1:0]              cfg_conf_threshold,
  output logic [2:0]              cfg_init_degree,
  output logic [2:0]              cfg_max_degree,
  output logic [2:0]              cfg_throttle_degree,
  output logic [5:0]              cfg_missq_threshold,

  output logic                    snapshot_load,
  output logic [3:0]              snapshot_index,
  input  logic [COUNTER_BITS-1:0] snapshot_data
);

  logic [CFG_BITS-1:0] config_word;
  logic [CFG_BITS-1:0] core_config;
  logic                config_clk;
  logic                config_write;
  logic                send_pending;
  logic                send_ready;
  logic                send_busy;

  logic                core_in_reset;
  logic                core_in_reset_q;
  logic                core_left_reset;

  logic [9:0]          word;
  logic                is_counter;
  logic                writable;
  logic                readable;
  logic                counter_read;
  logic                access_error;
  logic [31:0]         read_value;
  logic [7:0]          metal_revision;

  logic                started;
  logic                begin_response;
  logic                complete;
  logic                waiting;
  logic                snapshot_asked;
  logic                snapshot_start;
  logic                snapshot_ready;
  logic                snapshot_acked;
  logic                snapshot_done;
  logic                wait_end;
  logic [3:0]          counter_index;
  logic                data_clk;
  logic                data_load;

  // core reset flag
  l1pf_sync u_core_reset_sync (
    .clk(apb_clk),
    .d  (core_reset),
    .q  (core_in_reset)
  );

  always_ff @(posedge apb_clk) begin
    if (apb_reset)
      core_in_reset_q <= 1'b0;
    else
      core_in_reset_q <= core_in_reset;
  end

  assign core_left_reset = core_in_reset_q && !core_in_reset;

  // metal revision
  // each bit is a net wired to one cell of a placed tie pair, so that a
  // later revision changes metal only
  for (genvar index = 0; index < 8; index++) begin : g_metal_revision
    l1pf_metal_tie #(
      .VALUE(METAL_REVISION[index])
    ) u_tie (
      .value(metal_revision[index])
    );
  end

  // address decode, from the setup phase
  assign word         = apb_paddr[11:2];
  assign is_counter   = (word[9:4] == REG_COUNTER[9:4]) && (word[3:0] < 4'(NUM_COUNTERS));
  assign writable     = (word == REG_CTRL) || (word == REG_TRAIN) || (word == REG_DEGREE) || (word == REG_THROTTLE);
  assign readable     = writable || (word == REG_ID) || (word == REG_STATUS) || (word == REG_REVISION);
  assign counter_read = !apb_pwrite && is_counter;
  assign access_error = apb_pwrite ? !writable : !(readable || is_counter);

  always_comb begin
    read_value = '0;
    case (word)
      REG_CTRL: begin
        read_value[0] = config_word[CFG_ENABLE];
        read_value[1] = config_word[CFG_IW_ENABLE];
      end
      REG_TRAIN: begin
        read_value[1:0] = config_word[CFG_CONF_THRESHOLD +: 2];
      end
      REG_DEGREE: begin
        read_value[2:0]  = config_word[CFG_INIT_DEGREE +: 3];
        read_value[6:4]  = config_word[CFG_MAX_DEGREE +: 3];
        read_value[10:8] = config_word[CFG_THROTTLE_DEGREE +: 3];
      end
      REG_THROTTLE: begin
        read_value[5:0] = config_word[CFG_MISSQ_THRESHOLD +: 6];
      end
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_STATUS: begin
        read_value[0] = core_in_reset;
        read_value[1] = send_pending || send_busy;
      end
      REG_REVISION: begin
        read_value[23:16] = LAYOUT_VARIANT;
        read_value[15:8]  = BASE_REVISION;
        read_value[7:0]   = metal_revision;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Response. It starts in the first cycle that psel is high and this
  // transfer has none, normally the setup phase, but the access phase when
  // the setup phase fell in reset. The outputs come from registers because
  // the two 5 ns port budgets leave no time for logic between them.
  assign begin_response = apb_psel && !started && !apb_reset;
  assign complete       = apb_psel && apb_penable && apb_pready;
  assign snapshot_done  = snapshot_asked && snapshot_acked;
  assign wait_end       = waiting && (core_in_reset || snapshot_done);

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      started <= 1'b0;
      waiting <= 1'b0;
    end else if (complete) begin
      started <= 1'b0;
    end else if (begin_response) begin
      started <= 1'b1;
      waiting <= counter_read && !core_in_reset;
    end else if (wait_end) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset_next)
      apb_pready <= 1'b0;
    else if (complete)
      apb_pready <= 1'b0;
    else if (begin_response)
      apb_pready <= !(counter_read && !core_in_reset);
    else if (wait_end)
      apb_pready <= 1'b1;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset)
      apb_pslverr <= 1'b0;
    else if (complete)
      apb_pslverr <= 1'b0;
    else if (begin_response)
      apb_pslverr <= access_error || (counter_read && core_in_reset);
    else if (wait_end)
      apb_pslverr <= core_in_reset;
  end

  assign data_load = apb_reset || begin_response || wait_end;

  l1pf_clock_gate u_data_gate (
    .clk      (apb_clk),
    .enable   (data_load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (apb_reset)
      apb_prdata <= '0;
    else if (begin_response)
      apb_prdata <= (apb_pwrite || access_error || is_counter) ? '0 : read_value;
    else if (wait_end)
      apb_prdata <= core_in_reset ? '0 : snapshot_data;
  end

  // configuration registers
  assign config_write = begin_response && apb_pwrite && writable;

  l1pf_clock_gate u_config_gate (
    .clk      (apb_clk),
    .enable   (config_write || apb_reset),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (apb_reset) begin
      config_word <= CFG_DEFAULT;
    end else if (config_write) begin
      case (word)
        REG_CTRL: begin
          config_word[CFG_ENABLE]    <= apb_pwdata[0];
          config_word[CFG_IW_ENABLE] <= apb_pwdata[1];
        end
        REG_TRAIN: begin
          config_word[CFG_CONF_THRESHOLD +: 2] <= apb_pwdata[1:0];
        end
        REG_DEGREE: begin
          config_word[CFG_INIT_DEGREE +: 3]     <= apb_pwdata[2:0];
          config_word[CFG_MAX_DEGREE +: 3]      <= apb_pwdata[6:4];
          config_word[CFG_THROTTLE_DEGREE +: 3] <= apb_pwdata[10:8];
        end
        REG_THROTTLE: begin
          config_word[CFG_MISSQ_THRESHOLD +: 6] <= apb_pwdata[5:0];
        end
        default: begin
          config_word <= config_word;
        end
      endcase
    end
  end

  // The whole word is sent after every write, when the APB reset ends and
  // when the core leaves reset, since the core copy then holds defaults.
  always_ff @(posedge apb_clk) begin
    if (apb_reset)
      send_pending <= 1'b1;
    else if (config_write || core_left_reset)
      send_pending <= 1'b1;
    else if (send_ready)
      send_pending <= 1'b0;
  end

  l1pf_cdc_handshake #(
    .WIDTH      (CFG_BITS),
    .RESET_VALUE(CFG_DEFAULT)
  ) u_config_handshake (
    .src_clk  (apb_clk),
    .src_reset(apb_reset),
    .src_start(send_pending),
    .src_abort(1'b0),
    .src_data (config_word),
    .src_ready(send_ready),
    .src_busy (send_busy),
    .src_done (),
    .dst_clk  (core_clk),
    .dst_reset(core_reset),
    .dst_load (),
    .dst_held (),
    .dst_data (core_config)
  );

  assign cfg_enable          = core_config[CFG_ENABLE];
  assign cfg_iw_enable       = core_config[CFG_IW_ENABLE];
  assign cfg_conf_threshold  = core_config[CFG_CONF_THRESHOLD +: 2];
  assign cfg_init_degree     = core_config[CFG_INIT_DEGREE +: 3];
  assign cfg_max_degree      = core_config[CFG_MAX_DEGREE +: 3];
  assign cfg_throttle_degree = core_config[CFG_THROTTLE_DEGREE +: 3];
  assign cfg_missq_threshold = core_config[CFG_MISSQ_THRESHOLD +: 6];

  // counter snapshot
  always_ff @(posedge apb_clk) begin
    if (begin_response)
      counter_index <= word[3:0];
  end

  assign snapshot_start = waiting && !snapshot_asked;

  always_ff @(posedge apb_clk) begin
    if (apb_reset)
      snapshot_asked <= 1'b0;
    else if (wait_end)
      snapshot_asked <= 1'b0;
    else if (snapshot_start && snapshot_ready)
      snapshot_asked <= 1'b1;
  end

  // a core reset abandons the snapshot and ends the read with an error
  l1pf_cdc_handshake #(
    .WIDTH      (4),
    .RESET_VALUE(4'd0)
  ) u_snapshot_handshake (
    .src_clk  (apb_clk),
    .src_reset(apb_reset),
    .src_start(snapshot_start),
    .src_abort(core_in_reset),
    .src_data (counter_index),
    .src_ready(snapshot_ready),
    .src_busy (),
    .src_done (snapshot_acked),
    .dst_clk  (core_clk),
    .dst_reset(core_reset),
    .dst_load (snapshot_load),
    .dst_held (snapshot_index),
    .dst_data ()
  );

endmodule
