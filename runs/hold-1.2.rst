Hold cells of release 1.2
=========================

Release 1.2's base layout carries 4,692 hold cells in 43,421 placed cells
(``scripts/report_area.py`` on ``final.def`` and ``final.v``). The tree
stage added them on placement estimates (2,813 in ``cts.odb``), the route
stage on global-route estimates (1,879 more), and the ECO stage, on its own
extraction, changed nothing. Each repair aims at 10 ps of hold slack. This
run measures what the cells pad, how far each stage's hold view lies from
sign-off's, and what the groups of cells draw, on release 1.2's base build
(commit 3e3e937, its ``build/pnr`` and the sign-off runs of its four levels)::

    R=/var/cache/l1pf/s4/release/build
    make hold-cells hold-gap HOLD_PNR=$R/pnr HOLD_SIGNOFF=$R/signoff/l1pf
    make power-groups POWER_LEVELS="l1pf=$R/signoff/l1pf=$R/pnr/final.v \
      l1pf_1ghz=$R/signoff/l1pf_1ghz=$R/pnr/final.v \
      l1pf_eco1=$R/signoff/l1pf_eco1=$R/eco1/pnr/final.v \
      l1pf_1ghz_eco1=$R/signoff/l1pf_1ghz_eco1=$R/eco1/pnr/final.v"

Every session times the fast corner with the functional constraints and
scan_en left open, as the layout stages do, so the shift paths are timed at
the scan inputs. On sign-off's FF extraction the worst hold slack is 7.83 ps,
as in sign-off's own report (+7.8 ps).

Classes
-------

A hold cell belongs to the pins it feeds through repeaters and other hold
cells. A scan input belongs to its link: within one leaf buffer when both
registers hang on the same clock driver, across leaf buffers otherwise, a
chain head when the scan_in port drives it. A data pin belongs to the unit
(``u_*`` instance) that holds the register, a macro pin to its macro. A cell
whose pins fall in two classes, or that feeds logic alone, takes the class
of the endpoint of the worst hold path through it (70 cells). A cell that
no rule places stops the script.

The slack before repair is the worst hold path through each cell, on the
final layout and sign-off's FF extraction, less the delay of every hold cell
on that path. The wires to and from the cells stay in, so the figure leans
slightly towards meeting hold. "Met" counts the cells whose path met hold
(8 ps uncertainty included) without them. "Tree stage" counts the cells
that ``cts.odb`` already held.

.. list-table:: Hold cells by what they pad (slack before repair at FF, ps, over the endpoints of each class)
   :header-rows: 1

   * - Class
     - Cells
     - Share
     - Endpoints
     - Worst
     - Median
     - Met
     - Tree stage
   * - scan link, one leaf buffer
     - 0
     - 0%
     - 0
     - -
     - -
     - -
     - -
   * - scan link, across leaf buffers
     - 2,093
     - 44.6%
     - 1,791
     - -20.3
     - +5.9
     - 1,556
     - 1,392
   * - chain head
     - 5
     - 0.1%
     - 4
     - -26.8
     - -12.0
     - 1
     - 2
   * - chain tail
     - 0
     - 0%
     - 0
     - -
     - -
     - -
     - -
   * - scan enable
     - 2
     - 0.0%
     - 2
     - +8.6
     - +11.7
     - 2
     - 1
   * - macro inputs
     - 739
     - 15.8%
     - 660
     - -32.6
     - -7.7
     - 129
     - 659
   * - functional paths
     - 1,853
     - 39.5%
     - 1,221
     - -33.4
     - -13.7
     - 523
     - 759
   * - total
     - 4,692
     - 100%
     -
     -
     -
     - 2,211
     - 2,813

By macro: per-warp table 95, data macros 0 to 7 85, 66, 78, 65, 66, 74, 81
and 70, inter-warp table 56, tags 2 and 3 one and two. By unit: u_data_array
1,302, u_intake 358, u_probe 73, u_iw_trainer 52, u_warp_trainer 50,
u_apb_regs 15, and one each in u_counters, u_filter and u_stream_engine.
Of the functional cells 1,317 pad paths from input ports, whose minimum
input delay is 0 against the mean-arrival register: l2_fill_data into
u_data_array 878, lsu_addr into u_intake 331, l1_probe_addr into u_probe
64. The macro input cells all pad paths from registers.

Scan links
----------

Skew is the capturing register's clock arrival at FF less the launching
one's, positive where it eats hold slack. Shared levels count the clock tree
cells common to both clock paths from the port (leaf registers sit 7 levels
down). Distance is pin to pin, wire the routed length of the link's nets
with the launching output's whole net.

.. list-table:: Scan links at FF (medians, 90th percentile in parentheses)
   :header-rows: 1

   * - Links
     - Count
     - Hold cells
     - Skew, ps
     - Shared levels
     - Distance, um
     - Wire, um
     - Slack before repair, ps
   * - one leaf buffer
     - 4,642
     - 0
     - 0.0 (0.2)
     - 7
     - 1.5 (2.5)
     - 3.4
     - +17.6
   * - across leaf buffers, padded
     - 1,791
     - 2,117
     - 0.6 (8.6)
     - 3
     - 1.7 (3.0)
     - 3.8
     - +5.9
   * - across leaf buffers, not padded
     - 1,716
     - 0
     - -0.3 (0.8)
     - 6
     - 1.8 (3.5)
     - 4.5
     - +15.2
   * - chain heads, padded and not
     - 4 and 5
     - 5 and 0
     - -
     - -
     - 80.9 and 175.9
     - 81.3 and 178.4
     - -12.0 and +37.2
   * - chain tails
     - 9
     - 0
     - -
     - -
     - 134.3
     - 140.8
     - +82.1

No link within one leaf buffer needed a cell: the least sign-off slack of
those links is 13.0 ps, above the 10 ps that the repair aims at. Of the
1,791 padded links across leaf buffers, 334 missed hold before repair, 1,266
met it by under 10 ps and 191 by more. Their slack before repair falls with
skew (median +7.9 ps at skew 0 or less, +6.5 ps up to 2 ps, -4.8 ps from 5
to 10 ps, -8.4 ps above 10 ps). Short wire is common to every link, so the
cells come from skew between leaf buffers and the 10 ps margin, and
a chain stitched along the tree removes most of them.

Stage views against sign-off
----------------------------

Each endpoint's hold slack at FF as a stage saw it, less sign-off's, over
the 10,133 endpoints under 30 ps at sign-off. The tree stage is ``cts.odb``
on placement estimates, the route stage ``route.odb`` on global-route
estimates (global routing run again, without the stage's M5 strips), the
ECO stage ``final.odb`` on its ``eco.spef``. The last two rows put the final
layout on the estimates of the tree and route stages, which removes the
cells that later stages added. ``route.odb`` and ``final.odb`` carry the
same cells, so the route rows are equal. Largest is the most optimistic
endpoint, the one that a margin must cover.

.. list-table:: Stage slack less sign-off slack at FF, ps
   :header-rows: 1

   * - Stage
     - Endpoints
     - Mean
     - Median
     - 10th
     - 90th
     - Largest
     - Count
   * - tree, own database
     - all (scan, macro, other)
     - -1.1
     - +0.2 (+0.3, +0.6, -0.3)
     - -9.8
     - +1.4 (+1.1, +4.4, +2.2)
     - +24.4 (+24.4, +14.0, +20.2)
     - 10,133 (7,696, 145, 2,292)
   * - tree estimates, final layout
     - all (scan, macro, other)
     - +0.6
     - +0.4 (+0.3, +0.5, +0.9)
     - -0.6
     - +2.1 (+1.3, +4.3, +3.3)
     - +32.7 (+32.7, +14.0, +20.2)
     - 10,133
   * - route, own database and final layout
     - all (scan, macro, other)
     - +0.4
     - +0.3 (+0.3, -0.3, +0.8)
     - -0.7
     - +1.7 (+1.3, +3.1, +2.8)
     - +17.2 (+14.3, +6.4, +17.2)
     - 10,133
   * - ECO, own extraction
     - all (scan, macro, other)
     - +0.7
     - +0.4 (+0.4, +2.4, +1.0)
     - +0.1
     - +1.4 (+0.8, +3.7, +4.6)
     - +6.0 (+3.2, +4.6, +6.0)
     - 10,133

The tree stage's own rows lie below sign-off at the 10th percentile
(-9.8 ps) because the route stage padded those endpoints further. Over all
endpoints every view reads within 2.1 ps of sign-off at the median and 90th
percentile. The
tails are wider: placement estimates read up to 32.7 ps high on a scan
input, global-route estimates up to 17.2 ps, the ECO's extraction up to
6.0 ps, and on macro inputs the ECO's extraction reads 2.4 ps high at the
median.

Power by group
--------------

From sign-off's instance power on the workload at SS. The clock network is
every cell reached from core_clk and apb_clk through buffers and clock
gates (tree buffers, clock gates and the macro clock buffers). The macro
figures rest on the specification's macro power estimates. Sign-off's
block figure adds its own macro figure to the standard cells of
``instances.tsv``, and it lies 48.0 mW above (900 MHz) and 53.4 mW above
(1.0 GHz) the macros' own lines there.

.. list-table:: Power on the workload at SS, mW
   :header-rows: 1

   * - Group
     - Cells
     - l1pf
     - l1pf_1ghz
     - l1pf_eco1
     - l1pf_1ghz_eco1
   * - clock network
     - 742
     - 2.122
     - 2.353
     - 2.116
     - 2.357
   * - registers
     - 8,218
     - 4.398
     - 4.864
     - 4.375
     - 4.866
   * - hold cells
     - 4,692
     - 0.523
     - 0.576
     - 0.514
     - 0.579
   * - other logic
     - 29,769
     - 1.533
     - 1.682
     - 1.508
     - 1.700
   * - standard cells
     - 43,421
     - 8.576
     - 9.475
     - 8.513
     - 9.502
   * - macros, sign-off figure (estimate)
     - 14
     - 98.583
     - 109.462
     - 98.574
     - 109.464
   * - block (estimate)
     -
     - 107.159
     - 118.937
     - 107.087
     - 118.966

The hold cells draw 6.0% of the standard-cell power at both grades of metal
revision 1, 0.5% of the block. The 287,330 fill cells of the instance
tables draw nothing.

Unchecked
---------

The slack before repair subtracts the cells' delay rather than timing a
layout without them, and a path that a removed cell would have changed is
not seen. The route stage's view is a fresh global route of ``route.odb``,
not the one that the stage repaired on.
