include = ["signoff/l1pf_w256.limits.toml", "signoff/l1pf_feeds.toml", "signoff/l1pf_common.toml", "signoff/l1pf_w256_macros.toml"]
design = "design_w256.json"

# the wide layout at 900 MHz: its own synthesized netlist, layout and GDS, with the base's
# outline, pins and feed points
[files]
synth = "build/w256/synth/l1pf.v"
def = "build/w256/pnr/final.def"
gds = "build/w256/pnr/final.gds"

# modes, core_clk at 1111 ps in func
[[mode]]
name = "func"
sdc = ["constraints/w256/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/w256/shift.sdc"]

# scan
# scan_out is not listed: each scan output is its chain tail ANDed with scan_en, so with scan_en
# held at 0 it is 0 in functional mode, as the rtl drives it
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement and again after the clock tree, so the synthesized netlist has no chains; scan_out is not inserted, because its AND with scan_en makes it 0 in functional mode as the rtl drives it"
