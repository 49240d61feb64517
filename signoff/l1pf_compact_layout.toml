# the compact layout of both speed grades: one synthesized netlist, one layout and one GDS, closed
# at 1000 ps, on its own outline with its own pins and feed points
[files]
synth = "build/compact/synth/l1pf.v"
def = "build/compact/pnr/final.def"
gds = "build/compact/pnr/final.gds"

# scan
# scan_out is not listed: each scan output is its chain tail ANDed with scan_en, so with scan_en
# held at 0 it is 0 in functional mode, as the rtl drives it
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement and again after the clock tree, so the synthesized netlist has no chains; scan_out is not inserted, because its AND with scan_en makes it 0 in functional mode as the rtl drives it"
