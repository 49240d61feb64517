include = ["signoff/l1pf.limits.toml", "signoff/l1pf_feeds.toml", "signoff/l1pf_common.toml", "signoff/l1pf_macros.toml", "signoff/l1pf_base.toml"]
design = "design.json"

# modes, core_clk at 1111 ps in func
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
