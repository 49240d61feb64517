First placement at 16 streams
=============================

The first netlist (16 streams, 29,580 cells) was carried through the
floorplan, macro and pin placement, the power grid, the scan swap, global
placement, scan stitching, repair and detailed placement at 1.111 ns, with SS
Liberty, 5% OCV, 10% on the macros and 33 ps of setup uncertainty, on ideal
clocks and placement wire estimates.

Setup met with 99 ps to spare and no negative endpoint. The ten worst paths
(99 to 113 ps of slack) are limited by logic depth, not by wires: the probe's
P2 set decode into the line state of all 128 lines, the throttle's epoch
comparisons, the per-warp trainer's event into the stream engine (a 33-bit
add of address and stride), and the per-warp training loop.

The floorplan came out at 55.9% utilization on a 181.9 by 121.2 um die.
With a core only 117 um tall, the 84 um data cluster leaves 30 um below it,
less than the 33.6 um per-warp table, so the trainers stand on the south
edge east of the tags instead of in the south-west. The script places them
in the south-west whenever the core is tall enough.

A first stitch ordered the flops wrongly and made 181 mm of scan wire; sorted
by location it is 14 mm.
