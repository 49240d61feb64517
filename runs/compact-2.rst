Run compact-2
=============

Revision 2 of the compact layout, one netlist and one layout closed at
1.0 GHz for both grades (levels ``l1pf_compact`` and ``l1pf_compact_1ghz``).
Synthesis and layout at 1,000 ps (``make VARIANT=compact route``, 8 threads
each), with REVISION 0x0002_0200. Each layout below was judged at placement
with ``flow/report_place.tcl`` (timing at SS with placement estimates and
ideal clocks, scan flops, clock gates, OCV and uncertainty in) and, where it
went on, with sign-off's ``slack`` check at both periods.

Revision 1 at 1.0 ns
--------------------

Revision 1 (release 1.5's build of 0ca29e1) was timed at both periods, on
its placed database by the same script and on its routed layout by
sign-off's ``slack`` check with the limits of ``l1pf_compact_1ghz``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Revision 1, setup WNS at SS
     - Placed
     - Routed, sign-off
     - Placed to routed
   * - at 1,111 ps, the period it was closed at
     - +9.0 ps
     - +66.6 ps
     - +57.6 ps
   * - at 1,000 ps
     - -102.0 ps (TNS -9,902 ps)
     - -44.4 ps
     - +57.6 ps

Revision 1 loses nothing from placement to the routed sign-off: the tree,
route and ECO stages repair what placement leaves, and sign-off reads 57.6 ps
better at both periods. A revision 2 placement therefore went on to the tree
only with non-negative slack at 1.0 ns, a stricter bar than revision 1's
loss gives. Revision 1's worst paths at 1.0 ns are the data array's
``north_hot`` into the tag array's ``state`` and the throttle's issued counts
behind a stream's ``valid``.

Hold cells of revision 1, traced
--------------------------------

Each hold cell of revision 1 and of the base was traced to the worst hold
path through it, at FF and SS on sign-off's extraction (``make hold-trace``
with ``HOLD_PNR`` and ``HOLD_SIGNOFF`` on each release 1.5 build, then
``make hold-trace-summary``): launch and capture registers, the clock tree
cells above each, the arrivals, the hold skew that the check uses (late
capture less early launch less the common-path credit), the distance
between the registers and the hold delay on the path.

.. list-table:: Hold cells by route, FF, sign-off's extraction
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Route
     - Cells, base
     - Cells, revision 1
     - Hold skew, base
     - Hold skew, revision 1
     - Shared tree cells
     - Distance, um
   * - ``near_data`` to ``l1_fill_data``
     - 0
     - 429
     - 10.0 ps
     - 14.7 ps
     - 5, 2
     - 8.2, 6.3
   * - ``l1_fill_data`` to the output ports
     - 0
     - 233 (all port buffers)
     - 21.5 ps
     - 19.3 ps
     - 2, 1
     - 7.7, 6.0
   * - ``north_data`` to ``skid_data``
     - 247
     - 354
     - 13.3 ps
     - 14.8 ps
     - 3, 2
     - 7.1, 6.6
   * - ``lsu_addr`` ports to ``port_addr``
     - 132
     - 260 (120 port buffers)
     - 24.0 ps
     - 15.2 ps
     - 2, 1
     - 5.5, 6.6
   * - ``l2_fill_data`` ports to ``north_data``
     - 940 (437 port buffers)
     - 713 (278 port buffers)
     - 11.7 ps
     - 11.1 ps
     - 2, 2
     - 22.2, 16.1
   * - ``skid_data`` to the data macros' write pins
     - 477
     - 259
     - -11.1 ps
     - -20.2 ps
     - 2, 1
     - 6.7, 10.0
   * - all routes
     - 2,011
     - 2,604
     -
     -
     -
     -

The record of run compact-1 put the 593 added cells down to registers
standing farther apart in the denser channels. The trace does not bear that
out: the registers of these routes stand 6 to 8 um apart, no farther than in
the base, and the midway skew between leaves is about zero in both layouts.
What changed is the tree above the data array's clock gates. In the base the
read (``near``) and output (``out``) gates hang on one leaf, five tree cells
shared; in revision 1 they hang on two leaves under the first branch, two
cells shared, and the north and skid gates share two cells instead of three.
The early and late derates of the unshared part raise the hold skew of the
512 read-to-output paths by 4.6 ps at FF and 8.2 ps at SS. Further, 353 of
the 593 are port buffers that the repair gave a hold master, not added cells
(233 on ``l1_fill_data``, 120 on ``lsu_addr``). All the added cells came in
the route stage, whose setup repair resized 2,236 instances in revision 1
against 1,212 in the base; the route stage's own view after that repair was
not saved, so what set off the 429 read-to-output cells, which still show
+15.6 ps of slack at FF without them, is not confirmed.

For the ``lsu_addr`` lever (review row T4) the trace shows the 132
registers on 5 leaves behind the intake's port gate, 4.4 to 6.6 ps ahead of
the mean register arrival at FF, with 8.8 ps less hold skew than the base.
The timer gives no common-path credit to an input delay with a reference
pin, so sharing the reference register's clock path changes nothing on
these paths, and the reason put forward in compact-1 does not hold. The
layouts without the lead cannot show the clock spread under it, so the rise
from 260 to 359 cells stays unexplained.

The tree stage now hangs each of the two gate pairs on one tree net where
the builder has split them (``shared_net_gates`` in the compact's settings).
On revision 2's placement the builder already put each pair on one net, so
the setting changed nothing there.

Placement attempts
------------------

Four placements of the same netlist, synthesized at 1,000 ps (34,424 cells,
11,285 um2 with registers, 1 ps to spare by synthesis's estimate). The
regions are those of the specification's budget: the west channel, the
middle channel, the band under the data cluster and the east of the
cluster.

.. list-table:: At placement, 1.0 ns at SS
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Attempt
     - WNS
     - West
     - Middle
     - Band
     - East
   * - budget of the specification
     - -
     - 44%
     - 49%
     - 60%
     - 64%
   * - A, revision 1's floorplan, no guides
     - +58.4 ps
     - 60.3%
     - 63.3%
     - 60.8%
     - 58.8%
   * - C, fences: each macro's north, skid and read registers beside its
       pins, the output registers by the west pins, the tag registers in
       the band
     - +11.4 ps
     - 56.3%
     - 58.1%
     - 55.3%
     - 62.6%
   * - D, as C without the tag fence
     - +16.7 ps
     - 55.5%
     - 56.2%
     - 63.7%
     - 61.2%
   * - G, fences for the north and skid registers alone
     - -24.0 ps
     - 60.6%
     - 58.7%
     - 60.9%
     - 59.8%

The fences were regions of the database holding each group, each box beside
its edge and as wide as the group's cells at 45% density (commit c2c17c5).
This placer keeps every cell that is not a member out of a region, of
either type, so a box over a whole channel emptied the channel of all else
and sent the rest east (87.6% there in a first try); the boxes were then
kept narrow. The worst paths of C, D and G are the tag array's state
registers, whose update logic the fences pulled apart: the tag state and
compare want the foot of the middle channel, between the read pins of tags 2
and 3 and the pair address registers. A and C were routed:

.. list-table:: Routed
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A
     - C
   * - setup at SS, 1.0 ns, the ECO stage's extraction
     - +52.5 ps
     - +30.1 ps
   * - hold at FF, the ECO stage's extraction
     - +7.0 ps
     - +8.0 ps
   * - hold cells (``make area-final``)
     - 2,572
     - 2,697
   * - global route, first overflow
     - 7,451 tracks
     - 11,540 tracks
   * - data macro write data
     - 11,148 um
     - 3,458 um
   * - data macro read data
     - 34,274 um
     - 5,013 um
   * - ``l1_fill_data`` port nets
     - 2,002 um
     - 4,491 um
   * - all routed nets
     - 318,981 um
     - 368,015 um

The fences brought the data buses near the first budget, but the read data
crossing only moved from the read data nets to the read-to-output nets, the
output fence pushed the port buffers away from the pins, and the layout
lost 22 ps of setup, gained 125 hold cells and 15% of wire. Holding the
placement to the first budget with guides turned out wrong on this design,
so revision 2 places without them (commit 9e3cb73), and the specification's
budget is corrected to what revision 1 and A showed.

Drop estimate at 1.0 GHz
------------------------

Before the first routed layout, the drop was estimated on A's placement
(``flow/ir_estimate.tcl`` on the detail placement, revision 1's sign-off
instance power at 900 MHz scaled by 1000/900, the 1.0 GHz macro estimates
and the 24 feed points): 12.58 mV (2.00%) on VDD at tag way 1 and 12.77 mV
(2.03%) on VSS at tag way 2, within 2.25%. The strap pitches stay
revision 1's.

Congestion at global route
--------------------------

Revision 2's placement (``make VARIANT=compact congestion``, map in
``doc/congestion_compact.png``), against revision 1 (run compact-1) and the
base. No layer overflows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global route of the placed design
     - Base revision 2
     - Revision 1
     - Revision 2
   * - usage, all layers
     - 12.59%
     - 18.68%
     - 19.12%
   * - usage of M2, M3, M4
     - 8.32%, 15.65%, 16.85%
     - 14.56%, 21.54%, 24.42%
     - 14.41%, 22.33%, 24.40%
   * - usage of M5, M6, M7
     - 8.66%, 16.77%, 8.78%
     - 12.98%, 25.69%, 13.03%
     - 13.71%, 25.85%, 13.96%
   * - wire
     - 352,931 um
     - 390,498 um
     - 398,808 um
   * - tightest gcell, router's estimate
     - 108%
     - 120%
     - 118%, at (21.7, 26.2) um, in the west channel
   * - die above 100%, router's estimate
     - 0.1%
     - 1.1%
     - 1.0%
   * - map squares at 90 to 100% and above 100%
     - 4.7% and 3.7%
     - 11.7% and 4.8%
     - 10.8% and 4.7%

Hold margins
------------

Each stage's hold slack at FF against sign-off's FF extraction of A, the
first routed layout of revision 2, over the 9,086 ends under 30 ps
(``make hold-gap VARIANT=compact``):

.. list-table:: Stage hold slack less sign-off's at FF, ps
   :header-rows: 1

   * - Stage and parasitics
     - Median
     - 90th percentile
     - Largest
   * - tree, placement estimates
     - +0.3
     - +1.0
     - +27.3
   * - global routes
     - +0.3
     - +1.3
     - +20.3
   * - ECO stage, its extraction
     - +0.4
     - +0.9
     - +4.4

A kept +6.4 ps of hold at FF in sign-off with the base's margins, short of
the +7 ps that the shader core's flat timing needs (review row U1).

With the ECO stage repairing the ends under 8 ps to 9 ps by its extraction
(0.9 ps above sign-off's at the 90th percentile, plus the +7 ps kept), the
ECO stage added one hold cell and sign-off read +8.3 ps at FF, with A's
setup. Raising the tree and route margins to 8 and 9 ps as well (F) kept
+7.7 ps but cost 37 ps of setup at 1.0 GHz, since those stages pad hold
before routing on paths that setup then needs, so only the ECO stage's
margin was raised (``flow/compact/config.tcl``).

Revision 2
----------

The layout of commit a940530 (the sources of 6ad7b36, ``make VARIANT=compact
route``, 8 threads), signed off by run record-1.6 (``make signoff-record``,
three whole ``--record`` runs side by side at 5 cores, record
release-1.6): SIGNOFF PASS at ``l1pf_compact`` and ``l1pf_compact_1ghz``,
28 checks passed each, the record written. Its placement equals A's, and
its layout equals A's but for the ECO stage's hold repair.

.. list-table:: Revision 1, revision 2 and the base
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision 1 (release 1.5)
     - Revision 2
     - Base revision 2
   * - placement WNS at 1.0 ns (``flow/report_place.tcl``)
     - -102.0 ps
     - +58.4 ps
     - -
   * - setup WNS and TNS at SS, 1.111 ns
     - +66.6 ps, 0
     - +165.1 ps, 0
     - +127.8 ps, 0
   * - setup WNS and TNS at SS, 1.0 ns
     - -44.4 ps
     - +54.1 ps, 0
     - +16.8 ps, 0
   * - hold at SS, TT and FF
     - +25.3, +17.0, +8.3 ps
     - +26.7, +16.5, +8.3 ps
     - +23.8, +13.1, +7.3 ps
   * - standard cells by region, placed: west, middle, band, east
     - 59.8%, 63.4%, 60.0%, 58.5%
     - 60.3%, 63.3%, 60.8%, 58.8%
     - 45.8%, 50.0%, 41.7%, 39.4%
   * - data macro write, read, address and control wire
     - 7,476, 36,848, 2,310 um
     - 11,148, 34,274, 2,326 um
     - 1,395, 28,485, 2,374 um
   * - ``l2_fill_data`` and ``l1_fill_data`` port wire
     - 2,757 and 2,018 um
     - 2,764 and 2,002 um
     - 2,735 and 2,284 um
   * - global route: usage, tightest gcell, die above 100%
     - 18.68%, 120%, 1.1%
     - 19.12%, 118%, 1.0%
     - 12.59%, 108%, 0.1%
   * - hold cells
     - 2,604
     - 2,573
     - 2,011
   * - SLVT share of the routed cells
     - 1.1%
     - 5.0%
     - 3.4%
   * - least macro clock lead at SS and FF
     - 59.0 and 34.1 ps
     - 53.5 ps (inter-warp table) and 30.3 ps (data macro 5)
     - 45.2 and 23.3 ps
   * - drop at 900 MHz, VDD and VSS (limit 2.34%)
     - 1.72% and 1.76%
     - 1.72% and 1.76%, at tag way 2
     - 1.59% and 1.83% (3%)
   * - drop at 1.0 GHz, VDD and VSS (limit 2.25%)
     - -
     - 1.91% and 1.95%, at tag way 2
     - 1.77% and 2.04%
   * - standard-cell area, utilization after routing
     - 6,114 um2, 72.8%
     - 6,154 um2, 73.1%
     - 6,088 um2, 58.0%
   * - logic cells, placed cells
     - 34,190, 40,904
     - 34,383, 41,332
     - 34,387, 40,480
   * - router markers, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass

.. list-table:: Power on the workload at SS, mW (``make power-groups``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Revision 1, 900 MHz
     - Revision 2, 900 MHz
     - Revision 2, 1.0 GHz
   * - clock network
     - 2.129
     - 2.120
     - 2.361
   * - registers
     - 4.376
     - 4.376
     - 4.868
   * - hold cells
     - 0.349
     - 0.374
     - 0.418
   * - other logic
     - 1.563
     - 1.775
     - 2.005
   * - standard cells
     - 8.417
     - 8.645
     - 9.652
   * - macros, sign-off figure (Liberty power and estimates)
     - 98.648
     - 98.632
     - 109.529
   * - block
     - 107.065
     - 107.277
     - 119.180

The macro figures rest on the specification's estimates and typical-only
views, so the macro and block power and the drop are estimates.

.. list-table:: Hold cells by class, FF on sign-off's extraction (``make hold-cells``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Base revision 2
     - Revision 1
     - Revision 2
   * - scan links across leaf buffers
     - 16
     - 14
     - 16
   * - chain heads
     - 9
     - 5
     - 10
   * - macro inputs
     - 492
     - 278
     - 3
   * - functional, launched from input ports
     - 1,154
     - 1,090
     - 1,961
   * - functional, launched from registers
     - 340
     - 984
     - 583
   * - output ports
     - 0
     - 233
     - 0
   * - total
     - 2,011
     - 2,604
     - 2,573

Worst paths
-----------

Setup at SS, functional mode, at 1.0 ns (the same paths lead at 1.111 ns,
110.9 ps higher):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Path
     - Cause
   * - +54.1 ps
     - ``l2_fill_id[0]`` to ``u_data_array.north_hot[7]``
     - the fill ID's decode into the north register's one-hot entry, behind
       the L2 port's 357 ps budget at 1.0 GHz
   * - +56.9 ps
     - ``l2_fill_id[1]`` to ``north_hot[29]``
     - the same decode
   * - +61.2 ps
     - ``l2_fill_id[1]`` to ``north_hot[30]``
     - the same decode
   * - +64.1 ps
     - ``u_iw_trainer.s3_addr[5]`` to ``s4_event``
     - the inter-warp trainer's one-cycle loop (subtract, stride compare,
       confidence update), which led revision 1
   * - +64.2 ps
     - ``l2_fill_id[1]`` to ``north_hot[14]``
     - the fill ID's decode

Hold at FF, functional mode (both periods):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Path
     - Cause
   * - +8.3 ps
     - ``apb_paddr[4]`` to ``u_apb_regs.counter_index[2]``
     - an APB input into its register, padded by the ECO stage to its 9 ps
       margin by its own extraction
   * - +9.9 ps
     - ``u_inflight.g_entry[5].entry_line[17]`` to ``g_entry[6].entry_line[19]``
     - a scan link between neighbouring registers, timed in functional
       mode through the scan input
   * - +10.0 ps
     - ``apb_paddr[2]`` to ``counter_index[0]``
     - as the first
   * - +10.3 ps
     - ``u_apb_regs.config_word[15]`` to ``u_config_handshake.hold[13]``
     - the configuration word into its handshake's hold register, a short
       path in the APB domain
   * - +10.7 ps
     - ``u_data_array.l1_fill_data[296]`` to ``l1_fill_data[506]``
     - a scan link, as the second

Revision 2's worst setup paths moved from the trainer's loop to the L2 fill
ID's decode, which synthesis at 1,000 ps left with the least margin against
the L2 port's budget. No path needs the RTL to change at either grade.

Not checked here
----------------

``make proofs`` was not run for revision 2: its mutants leave the base's two
survivors, in modules that the define does not touch. The route stage's own
view after its setup repair was not saved, so the trigger of revision 1's
read-to-output hold cells is not confirmed. The release run checks the
revision 2 layout again from a fresh clone, with the trial and the hand-off
views.
