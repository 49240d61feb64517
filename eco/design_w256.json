{
  "top": "l1pf",
  "files": [
    "build/w256/trial/source/rtl/l1pf_pkg.sv",
    "build/w256/trial/source/rtl/l1pf_sync.sv",
    "build/w256/trial/source/rtl/l1pf_reset_sync.sv",
    "build/w256/trial/source/rtl/l1pf_cdc_handshake.sv",
    "build/w256/trial/source/rtl/l1pf_clock_gate.sv",
    "build/w256/trial/source/rtl/l1pf_metal_tie.sv",
    "build/w256/trial/source/rtl/l1pf_sram_1r1w.sv",
    "build/w256/trial/source/rtl/l1pf_sram_wide.sv",
    "build/w256/trial/source/rtl/l1pf_intake.sv",
    "build/w256/trial/source/rtl/l1pf_warp_trainer.sv",
    "build/w256/trial/source/rtl/l1pf_iw_trainer.sv",
    "build/w256/trial/source/rtl/l1pf_stream.sv",
    "build/w256/trial/source/rtl/l1pf_throttle.sv",
    "build/w256/trial/source/rtl/l1pf_stream_engine.sv",
    "build/w256/trial/source/rtl/l1pf_filter.sv",
    "build/w256/trial/source/rtl/l1pf_inflight.sv",
    "build/w256/trial/source/rtl/l1pf_tag_array.sv",
    "build/w256/trial/source/rtl/l1pf_data_array.sv",
    "build/w256/trial/source/rtl/l1pf_probe.sv",
    "build/w256/trial/source/rtl/l1pf_counters.sv",
    "build/w256/trial/source/rtl/l1pf_apb_regs.sv",
    "build/w256/trial/source/rtl/l1pf.sv"
  ],
  "inc": [],
  "defines": {"L1PF_W256": "1"},
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "l1pf_tb",
    "files": [
      "build/w256/trial/source/model/l1pf_model_pkg.sv",
      "build/w256/trial/source/tb/l1pf_tb_pkg.sv",
      "build/w256/trial/source/tb/l1pf_tb.sv",
      "build/w256/trial/source/tb/macros/*.sv",
      "build/w256/trial/source/tb/cells/*.v"
    ],
    "inc": [],
    "defines": {"L1PF_W256": "1"},
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=probe_stress",
      "+test=inflight_full",
      "+test=same_set",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_both",
      "+test=inval",
      "+test=throttle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=streams"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/w256/trial/source/model/l1pf_model_pkg.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/w256/config.tcl",
    "sdc": ["constraints/w256/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
