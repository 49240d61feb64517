# the base layout of both speed grades: one synthesized netlist, one layout and one GDS
[files]
synth = "build/synth/l1pf.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, so the synthesized netlist has no chains"
