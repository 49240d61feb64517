include = ["signoff/l1pf_compact_1ghz.limits.toml", "signoff/l1pf_compact_feeds.toml", "signoff/l1pf_common.toml", "signoff/l1pf_macros.toml", "signoff/l1pf_compact_layout.toml"]
design = "design_compact_1ghz.json"

# modes, core_clk at 1000 ps in func; shift stays at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }
