Run w256-1: first layout of the wide-memory layout
==================================================

Commit 73d05f9 built ``l1pf_w256`` with ``make route VARIANT=w256`` (eight
router threads) and signed it off with one whole ``signoff run
signoff/l1pf_w256.toml``. The layout is the first of the two 256x256 data
macros, placed back to back in the north-west as the track budget of the
specification chose, with the base's tree, hold margins and ECO stage. Every
check passed but ``record``, because ``runs/signoff.csv`` had no row for the
new level yet: the release run writes it with ``--record``. Commit 9b92fe4
then set the layout's own hold margins, equal to the base's, and the layout
rebuilt from it has the same final DEF and netlist (sha256 compared).

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        10 of 10 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for l1pf_w256: run once with --record, and commit it
    SIGNOFF FAIL l1pf_w256 (not signed off): 28 passed; failed: record

The trial change on it (``make eco VARIANT=w256``) changed only its two
nets, and the layout's own checks passed: requirement 7 (21,261 cycles of
the workload identical with the withdrawn shape's model), scan shift through
the nine chains, the reset check on the RTL and both netlists, scan order,
spares, revision ties, flavours and the floorplan check. The abstract equals
the base's in outline, 1,398 signal pins, supply pins and obstructions.

The bench, mutants and coverage ran at ``l1pf_w256`` as at ``l1pf``: 16 of
16 bench runs passed with probe to first data in 5 cycles and the rates of
the base (train 1.00, line 0.51, drain and fill 0.50), 28 of 30 drawn
mutants and 20 of 20 control mutants were caught, and lines and branches
reached 99.8% and 99.1%. The two survivors are the base's own, in
``l1pf_throttle`` (``issued_count != 8'hff``) and ``l1pf_stream`` (the reset
of ``ahead``), modules that the define leaves as they are, so the proofs of
``make proofs`` (record proofs-1) cover them in this layout too.

Floorplan choice
----------------

The track budget of the specification (Wide-memory layout) counted 512
crossings of the macros for back-to-back walls against 640 over one macro
for walls facing into one middle channel, and one wall in each channel
against 1,046 pins in one. Both were placed from the same netlist and
globally routed with ``make congestion`` before the clock tree (the
face-to-face placement from an uncommitted copy of the data array script):

.. list-table:: Global route of the placed design (``make congestion``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base revision 2
     - Back to back
     - Face to face
   * - usage, all layers and M6
     - 12.59%, 16.77%
     - 13.62%, 22.87%
     - 13.86%, 20.34%
   * - wire
     - 352,931 um
     - 376,380 um
     - 382,413 um
   * - tightest gcell, die above 100%
     - 108%, 0.1%
     - 118%, 0.9%
     - 121%, 0.9%
   * - squares at 90% of capacity or more on the map
     - 8.4%
     - 13.3%
     - 15.2%

No layer overflowed in any. Back to back has less wire, less usage and a
smaller hot spot (at macro 1's address and control pins, the top of its east
wall), so it was kept. Its higher M6 usage is the read data of macro 1
crossing the array, as the budget said. The map's squares over the macros
read high because M1 to M4 are blocked there. After routing the layout had
no overflow at the end of global routing, 0 router markers after detailed
routing, and the tightest gcell at 116%.

Base revision 2 against the wide layout
---------------------------------------

The base's figures come from run release-1.3 (commit 3658704), the wide
layout's from this run; both at 900 MHz and SS unless a corner is named.
These comparisons are reported, not targets. Power, IR and the paths
through the macros rest on typical-only macro views and the specification's
macro estimates, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base revision 2
     - ``l1pf_w256``
   * - setup WNS and TNS
     - +127.8 ps, 0 (closed at 1.0 GHz)
     - +49.2 ps, 0 (closed at 900 MHz)
   * - hold at SS, TT and FF
     - +23.8, +13.1, +7.3 ps
     - +26.8, +16.5, +8.9 ps
   * - logic cells, placed cells
     - 34,387, 40,480
     - 35,407, 41,011
   * - standard-cell area
     - 6,088 um2
     - 6,137 um2
   * - utilization at the floorplan, after routing
     - 55.5%, 58.0%
     - 55.7%, 58.0%
   * - SLVT share
     - 3.4%
     - 0.9%
   * - wire, all nets
     - 277,566 um
     - 303,000 um
   * - wire on the data array's buses: write data, read data, address and
       control, ``l2_fill_data`` and ``l1_fill_data`` ports
     - 1,395, 28,485, 2,374, 2,735, 2,284 um (37,273 um)
     - 12,960, 25,256, 1,734, 13,160, 2,144 um (55,254 um)
   * - data macros' clock lead at SS, least and most
     - 45.2 and 76.2 ps
     - 74.3 and 79.5 ps
   * - data macros' clock lead at FF, least and most
     - 23.3 and 52.8 ps
     - 40.9 and 45.4 ps
   * - least lead of the other macros at SS and FF
     - 49.5 and 30.1 ps
     - 59.2 and 28.6 ps
   * - IR drop, VDD and VSS (limit 3% and 2.34%)
     - 1.59% and 1.83%, at tag macro 1
     - 1.74% and 1.90%, at tag macros 2 and 3
   * - router markers, judged DRC markers
     - 0, 0
     - 0, 0

The wide layout is closed at its own 900 MHz, where the base closes at
1.0 GHz for both grades, so its setup margin is smaller and it needs fewer
SLVT cells. Its buses are longer. The north and skid registers of each half
stand beside its macro's wall (bits 255:0 in the west channel, median x
14.5 um, bits 511:256 east of macro 1, median x 89.8 um), so the 256 north
pins over the middle of the array run to a wall, where in the base each
group of 64 came down beside its own macro. Macro 1's read data crosses the
array to its read register in the west channel (median x 14.8 um). On M6,
the layer that crosses the macros, the wide layout has 62,414 um of wire
against the base's 42,813 um.

.. list-table:: Hold cells by class (``make hold-cells``)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Base revision 2
     - ``l1pf_w256``
   * - scan links across leaf buffers
     - 16
     - 21
   * - chain heads and tails
     - 9 and 0
     - 9 and 0
   * - macro inputs
     - 492
     - 2
   * - functional, launched from input ports
     - 1,154
     - 1,499
   * - functional, launched from registers
     - 340
     - 245
   * - total
     - 2,011
     - 1,776

The data macro inputs need almost no padding: the two macros' clock buffers
sit beside their pins with leads of 41 to 45 ps at FF, and their 16 address
and 2 enable pins replace the base's 64 and 16. The input ports carry more
(1,046 of the functional cells are in the data array, 423 in the intake), as
the north register stands farther from the tree's mean. Clocking the
``lsu_addr`` registers ahead of the mean, which the plan allows in this
layout's settings, was not tried: hold closed with +8.9 ps at FF without it.

.. list-table:: Power on the workload at SS, mW (``make power-groups``)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Base revision 2
     - ``l1pf_w256``
   * - clock network
     - 2.067
     - 1.860
   * - registers
     - 4.392
     - 4.385
   * - hold cells
     - 0.402
     - 0.292
   * - other logic
     - 1.534
     - 1.714
   * - standard cells
     - 8.395
     - 8.252
   * - macros, Liberty instance power
     - 50.563
     - 35.239
   * - macros, sign-off figure (Liberty power and estimates)
     - 98.563
     - 98.839
   * - block
     - 106.958
     - 107.090

Both layouts charge the data array about 45 mW, as the specification's
estimate of 19.8 mW per 256x256 intends, so the block figures differ by the
layout, not by the accounting.

Hold margins
------------

Each stage's hold slack at FF was timed against sign-off's FF extraction of
this layout over the 9,437 ends under 30 ps (``make hold-gap VARIANT=w256``):

.. list-table:: Stage hold slack less sign-off's at FF, ps
   :header-rows: 1

   * - Stage and parasitics
     - Median
     - 90th percentile
     - Largest
     - Margin set
   * - tree, placement estimates
     - +0.3
     - +1.2
     - +10.0
     - 7
   * - route, global-route estimates
     - +0.4
     - +1.5
     - +26.2
     - 7
   * - ECO, the flow's extraction
     - +0.5
     - +1.0
     - +4.4
     - floor 6, margin 7

5 ps plus each 90th percentile, rounded up, gives the base's margins, so
``flow/w256/config.tcl`` sets the same values and the layout does not
change.

Worst paths
-----------

Setup at SS, functional mode, core clock:

- ``u_warp_trainer.s3_addr[0]`` to ``fwd_fits``, +49.2 ps: the per-warp
  trainer's forwarding compare, a one-cycle loop of the plan.
- ``u_stream_engine.g_stream[17].u_stream.valid`` to the throttle's
  ``degree_out[0]``, ``[1]`` and ``[2]``, +62.3 to +64.8 ps: the throttle's
  degree update across all 24 streams.
- ``u_data_array.north_hot[20]`` to ``u_tag_array.state[40]``, +68.6 ps: the
  in-flight lookup of a fill beat into the line state, from the north
  register on the west side of the array to the tag state east of it.

Hold at FF:

- ``l2_fill_data[399]`` to ``u_data_array.north_data[399]``, +8.9 ps: a port
  capture, held by its delay cells against the 0 ps minimum input delay.
- ``u_warp_trainer.w_entry[50]`` to ``w_entry[51]``, +9.3 ps, and
  ``u_inflight.g_entry[30].entry_way[1]`` to ``g_entry[29].entry_way[1]``,
  +9.7 ps: neighbouring registers of one leaf, nearly without delay between.
- ``u_inflight.g_entry[29].entry_line[13]`` to ``g_entry[6]``, +10.2 ps, and
  ``u_intake.train_addr[13]`` to ``[9]``, +10.5 ps: the same kind.

Not run here
------------

The trial's whole sign-off, the release bars and the record are left to the
release run. The face-to-face floorplan was placed and globally routed once
for the comparison in the specification and went no further. The layout
picture is ``doc/layout_w256.png``, the congestion map
``doc/congestion_w256.png``.
