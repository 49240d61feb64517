First routed layout at 24 streams
=================================

The netlist of 24 streams (35,563 cells, 8,163 registers) was taken from
detailed placement through the clock trees, hold repair, global and detailed
routing, fill and GDS (make route, 2 minutes 12 seconds on 8 threads).

Two faults were found on the way and fixed before this run.

- Back-to-back macros stood 10 to 20 nm apart and the router's checker
  marked the spacing of their obstructions. The M4 rule for wide metal needs
  0.072 um, so each pair now stands that far apart, off the site grid.
- The router stacked vias on the per-warp table's pins and left 351
  markers. Temporary M5 strips over each macro's pin edge during routing,
  removed afterwards, leave none. Routing started with 2,894 markers and
  ended with none after 8 passes.

========================= ============= =========== ===========
Point                     Setup (SS)    Hold (SS)   Hold (FF)
========================= ============= =========== ===========
after the tree            +12.3 / 0     -38.5       -28.0
after hold repair         +25.0 / 0     +21.4       +9.9
routed, flow extraction   +14.2 / 0     +10.5       +8.8
routed, sign-off          +19.3 / 0     +15.0       +8.9
========================= ============= =========== ===========

Hold repair added 4,478 cells, most of them on scan-shift paths: 3,107 after
the tree and 1,371 at global routing. The core_clk tree reaches the
registers at 243 to 288 ps at SS (mean 253, skew 45). The macros' clock pins
were moved to the tree nets that clock them ahead of their launching
registers (review finding R10), by 12 to 38 ps at SS for all but tag way 1
and data macro 0, which stand level with their registers because no nearer
tree net clocks them earlier.
