include = ["signoff/l1pf.limits.toml", "signoff/l1pf_feeds.toml", "signoff/l1pf_common.toml", "signoff/l1pf_eco1_common.toml"]
design = "eco/design.json"

# modes, core_clk at 1111 ps in func
[[mode]]
name = "func"
sdc = ["constraints/metal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
