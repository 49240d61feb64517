{
  "top": "l1pf",
  "files": [
    "build/compact/trial/source/rtl/l1pf_pkg.sv",
    "build/compact/trial/source/rtl/l1pf_sync.sv",
    "build/compact/trial/source/rtl/l1pf_reset_sync.sv",
    "build/compact/trial/source/rtl/l1pf_cdc_handshake.sv",
    "build/compact/trial/source/rtl/l1pf_clock_gate.sv",
    "build/compact/trial/source/rtl/l1pf_metal_tie.sv",
    "build/compact/trial/source/rtl/l1pf_sram_1r1w.sv",
    "build/compact/trial/source/rtl/l1pf_sram_sp.sv",
    "build/compact/trial/source/rtl/l1pf_intake.sv",
    "build/compact/trial/source/rtl/l1pf_warp_trainer.sv",
    "build/compact/trial/source/rtl/l1pf_iw_trainer.sv",
    "build/compact/trial/source/rtl/l1pf_stream.sv",
    "build/compact/trial/source/rtl/l1pf_throttle.sv",
    "build/compact/trial/source/rtl/l1pf_stream_engine.sv",
    "build/compact/trial/source/rtl/l1pf_filter.sv",
    "build/compact/trial/source/rtl/l1pf_inflight.sv",
    "build/compact/trial/source/rtl/l1pf_tag_array.sv",
    "build/compact/trial/source/rtl/l1pf_data_array.sv",
    "build/compact/trial/source/rtl/l1pf_probe.sv",
    "build/compact/trial/source/rtl/l1pf_counters.sv",
    "build/compact/trial/source/rtl/l1pf_apb_regs.sv",
    "build/compact/trial/source/rtl/l1pf.sv"
  ],
  "inc": [],
  "defines": {"L1PF_COMPACT": "1"},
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
      "build/compact/trial/source/model/l1pf_model_pkg.sv",
      "build/compact/trial/source/tb/l1pf_tb_pkg.sv",
      "build/compact/trial/source/tb/l1pf_tb.sv",
      "build/compact/trial/source/tb/macros/*.sv",
      "build/compact/trial/source/tb/cells/*.v"
    ],
    "inc": [],
    "defines": {"L1PF_COMPACT": "1"},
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
  "model": "build/compact/trial/source/model/l1pf_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/compact/config.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
