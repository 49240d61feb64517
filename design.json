{
  "top": "l1pf",
  "files": [
    "rtl/l1pf_pkg.sv",
    "rtl/l1pf_sync.sv",
    "rtl/l1pf_reset_sync.sv",
    "rtl/l1pf_cdc_handshake.sv",
    "rtl/l1pf_clock_gate.sv",
    "rtl/l1pf_metal_tie.sv",
    "rtl/l1pf_sram_1r1w.sv",
    "rtl/l1pf_sram_sp.sv",
    "rtl/l1pf_intake.sv",
    "rtl/l1pf_warp_trainer.sv",
    "rtl/l1pf_iw_trainer.sv",
    "rtl/l1pf_stream.sv",
    "rtl/l1pf_throttle.sv",
    "rtl/l1pf_stream_engine.sv",
    "rtl/l1pf_filter.sv",
    "rtl/l1pf_inflight.sv",
    "rtl/l1pf_tag_array.sv",
    "rtl/l1pf_data_array.sv",
    "rtl/l1pf_probe.sv",
    "rtl/l1pf_counters.sv",
    "rtl/l1pf_apb_regs.sv",
    "rtl/l1pf.sv"
  ],
  "inc": [],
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
      "model/l1pf_model_pkg.sv",
      "tb/l1pf_tb_pkg.sv",
      "tb/l1pf_tb.sv",
      "tb/macros/*.sv",
      "tb/cells/*.v"
    ],
    "inc": [],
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
  "model": "model/l1pf_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
