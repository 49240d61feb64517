tests/unit/stream_tb.sv
rtl/l1pf_stream_engine.sv
rtl/l1pf_stream.sv
rtl/l1pf_throttle.sv
rtl/l1pf_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_L.v
