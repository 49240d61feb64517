include = ["signoff/l1pf_compact.limits.toml", "signoff/l1pf_compact_feeds.toml", "signoff/l1pf_common.toml", "signoff/l1pf_macros.toml", "signoff/l1pf_compact_layout.toml"]
design = "design_compact.json"

# modes, core_clk at 1111 ps in func
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
