tests/unit/train_tb.sv
rtl/l1pf_intake.sv
rtl/l1pf_warp_trainer.sv
rtl/l1pf_iw_trainer.sv
rtl/l1pf_sram_1r1w.sv
rtl/l1pf_clock_gate.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/macros/fakeregfile_32x46.sv
tb/cells/ICGx1_ASAP7_75t_L.v
