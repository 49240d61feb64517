# what every level shares, for both layouts and each metal revision: the implementation's port
# entries, crossings and unread inputs

# port budgets the locked limits leave to the implementation: clocks, resets and scan in func,
# and every port in shift, which shares the func file of budgets
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "lsu_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "asynchronous pin; the core reset synchronizer samples it on core_clk for assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
reason = "asynchronous pin; the apb reset synchronizer samples it on apb_clk for assertion and release alike"

# apb to core handshakes
[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb_regs.u_config_handshake.request",
  "u_apb_regs.u_config_handshake.ack",
  "u_apb_regs.u_snapshot_handshake.request",
  "u_apb_regs.u_snapshot_handshake.ack",
]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = [
  "u_apb_regs.u_config_handshake.hold",
  "u_apb_regs.u_snapshot_handshake.hold",
  "u_counters.snapshot_data",
]
reason = "held words, loaded only while the request or acknowledge that qualifies them is low on the far side, and captured once the synchronized level arrives"

# core reset flag
[[crossing]]
scheme = "synchroniser"
from = ["core_reset"]
reason = "the registered core reset level, read in the apb domain through a two-flop synchronizer"

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored as APB3 allows"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no configuration field lies at these bits of any writable register; writes to them are ignored and reads return 0"

[[allow]]
what = "unread_input"
names = ["lsu_pc[0]", "lsu_pc[1]", "lsu_pc[2]", "lsu_pc[3]", "lsu_pc[25]", "lsu_pc[26]", "lsu_pc[27]", "lsu_pc[28]", "lsu_pc[29]", "lsu_pc[30]", "lsu_pc[31]"]
reason = "the trainers index and tag their entries with PC bits 4 to 24 only, as the interface specification defines; the other bits are not part of any key"

# hold kept at FF for the shader core's flat timing, in both modes: hold inside the block reads
# 4 to 6 ps worse there than alone, so an end at +7 ps keeps at least 1 ps. The stage settings of
# the base and the wide layout aim under it, so a later change made with them alone fails here
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007
