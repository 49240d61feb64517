include = ["signoff/l1pf_compact.limits.toml", "signoff/l1pf_compact_feeds.toml", "signoff/l1pf_common.toml", "signoff/l1pf_macros.toml"]
design = "eco/design_compact.json"

# trial metal change of the compact layout at 900 MHz: metal revision bit 0 set on its base revision 2
# (REVISION 0x0002_0201), never shipped.
# The reference netlist is the patched copy synthesized as the layout was, and the layout is the one
# that make eco writes from the compact layout's routed design
[files]
synth = "build/compact/trial/synth/l1pf.v"
def = "build/compact/trial/pnr/final.def"
gds = "build/compact/trial/pnr/final.gds"

# modes, core_clk at 1111 ps in func; the layout is closed at 1000 ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the chains are stitched in the base layout, whose scan stage ANDs each chain tail with scan_en at its scan output, so in functional mode every scan output is 0 as the RTL drives it and is compared"

[frozen]
start = "build/compact/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the compact layout's routed design: cells, their places, flavours and fill, the pins, the outline and the clock tree stay as they are, and only signal wiring on M1 to M7 changes, so the supply layers M8 and M9 and the vias V7 and V8 keep their shapes"

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# no more nets routed again than the connection list touches: the nets that it names and the
# base nets of the pins that it moves, 3 for eco/trial.connections (the bit net, the TIEHI's old
# net and the TIELO's new one). make connection-nets counts them again and fails where the count
# differs from this
[[goal]]
figure = "nets_rerouted"
max = 3
