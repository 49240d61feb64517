Run compact-1
=============

The first layout of ``l1pf_compact``, base revision 2's design on the
168.48 x 112.32 um die, built by ``make VARIANT=compact route`` (synthesis
at 1,111 ps on 8 threads, layout on 8) from the sources that commits
71e6be5 to ad35296 then took in, and a whole sign-off of it (``signoff run
signoff/l1pf_compact.toml -j 11``). The sign-off passed 28 checks and failed
one, ``record``, because ``runs/signoff.csv`` had no row for the new level
yet; the release run writes it. The layout rebuilt from commit ad35296, with
the tree stage's input lead in place and left off, is the same file (final
DEF sha256 6b305747).

The floorplan is the base's, placed by the base's scripts on the new core:
the data cluster in the north-west, the tags in the 21.6 um band under it,
the trainers east of the cluster. Setup closed with 66.6 ps to spare at SS,
hold with 8.3 ps at FF, and no stage changed anything in the ECO pass. The
routed layout is drawn in ``doc/layout_compact.png`` and
``doc/floorplan_compact.png`` (``make pictures VARIANT=compact``): the
intake and probe registers stand by their west pins under the cluster, the
in-flight table east of the tags and around the trainers, and the stream
engine fills the east. The spare stage placed 32 groups (480 spare cells,
1.2% of the placed cells) on the base's 20.16 um grid, and the farthest
logic cell of the routed layout is 16.8 um from a group, against 14.4 um in
the base.

Judged at global route
----------------------

Global route of each placed design (``make congestion``), the router's
report and the map drawn from the open global router on the placed DEF
(``doc/congestion_compact.png``). No layer overflows in either.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route of the placed design
     - Base revision 2
     - ``l1pf_compact``
   * - usage, all layers
     - 12.59%
     - 18.68%
   * - usage of M2, M3, M4
     - 8.32%, 15.65%, 16.85%
     - 14.56%, 21.54%, 24.42%
   * - usage of M5, M6, M7
     - 8.66%, 16.77%, 8.78%
     - 12.98%, 25.69%, 13.03%
   * - wire
     - 352,931 um
     - 390,498 um
   * - tightest gcell, router's estimate
     - 108%, at (57.0, 16.0) um
     - 120%, at (47.9, 31.9) um, over data macro 5
   * - die above 100%, router's estimate
     - 0.1%
     - 1.1%
   * - map squares at 90 to 100% and above 100%
     - 4.7% and 3.7%
     - 11.7% and 4.8%

The squares above 90% lie over the macros, where only M5 to M7 are open
less the macros' straps; the channels and the open core stay mostly under
80%. Detailed routing was started with no
overflow and ended with 0 router markers.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base revision 2
     - Base RTL at 1,111 ps
     - ``l1pf_compact``
   * - die area
     - 23,543 um2
     - -
     - 18,924 um2 (-19.6%)
   * - cells after synthesis (``scripts/unit_areas.py``)
     - 34,414, 4,949.6 um2 (at 1,000 ps)
     - 34,316, 4,935.8 um2
     - 34,217, 4,929.8 um2
   * - logic cells (sign-off)
     - 34,387
     - -
     - 34,190
   * - utilization at the floorplan (``make place-check``)
     - 55.5%
     - -
     - 69.5% (69.6% by the flow's estimate)
   * - placed cells, fill and taps aside
     - 40,480
     - -
     - 40,904
   * - standard-cell area (sign-off, fill and taps aside)
     - 6,088 um2
     - -
     - 6,114 um2
   * - utilization after routing (``make area-final``)
     - 58.0%
     - -
     - 72.8%

The compact netlist differs from the base's RTL at 1,111 ps only by the
REVISION constants and by what timing-driven synthesis makes of them (99
cells, 6 um2). The compact layout carries 26 um2 more standard cells than the
base, the larger hold count less its smaller spare grid (32 groups, 480 spare
cells, against 46 and 690). The 70% starting utilization departs from the
requirements' 56% by design: the smaller outline for the same netlist is the
purpose of this layout.

Floorplan budget against the placement
--------------------------------------

Standard-cell area by region at detailed placement (``scripts/unit_areas.py
placed``), against the budget in the specification:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Region
     - Rows
     - Budget
     - Placed
     - Base, placed
   * - west channel
     - 1,306 um2
     - 580 um2, 44%
     - 781 um2, 59.8%
     - 598 um2, 45.8%
   * - middle channel
     - 1,213 um2
     - 590 um2, 49%
     - 769 um2, 63.4%
     - 606 um2, 50.0%
   * - band under the cluster
     - 1,464 um2
     - 880 um2, 60%
     - 879 um2, 60.0%
     - 1,159 um2, 41.7%
   * - east of the cluster
     - 6,039 um2
     - 3,840 um2, 64%
     - 3,532 um2, 58.5%
     - 3,621 um2, 39.4%

The band under the cluster took what the budget gave it, but the cells that
it could not hold went into the channels rather than east: the tag array's
compare moved into the middle channel (388 um2 against the base's 239 um2)
and the in-flight table and filter into the west channel (45 um2), so both
channels are about 15 points denser than budgeted and the east 6 points
less.

Wire
----

Routed wire of the data array's buses (``scripts/bus_wire.py``) against the
budget, which expected the base's wire since the cluster and the bus pins
stand where the base's do:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bus
     - Budget (base's)
     - ``l1pf_compact``
     - Ratio
   * - data macro write data
     - 1,395 um
     - 7,476 um
     - 5.4
   * - data macro read data
     - 28,485 um
     - 36,848 um
     - 1.29
   * - data macro address and control
     - 2,374 um
     - 2,310 um
     - 0.97
   * - from the ``l2_fill_data`` pins
     - 2,735 um
     - 2,757 um
     - 1.01
   * - to the ``l1_fill_data`` pins
     - 2,284 um
     - 2,018 um
     - 0.88
   * - all routed nets
     - 277,566 um
     - 317,322 um
     - 1.14

The port buses and the address match the budget. The write and read data
carry more, because the denser channels leave no room for the skid and
read registers beside their macro pins: they stand farther along the
channels, and each of the 512 write bits runs on average 14.6 um against
2.7 um. Setup holds with 66.6 ps, so the longer wire costs hold cells
rather than slack (below).

Timing, clocks and power
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, sign-off
     - Base revision 2, 900 MHz
     - ``l1pf_compact``
   * - setup slack at SS, TNS
     - +127.8 ps (layout closed at 1.0 GHz), 0
     - +66.6 ps, 0
   * - hold slack at SS, TT, FF
     - +23.8, +13.1, +7.3 ps
     - +25.3, +17.0, +8.3 ps
   * - macro clock lead, least at SS and FF (``make report-macro-clocks``)
     - 45.2 and 23.3 ps
     - 59.0 ps (per-warp table) and 34.1 ps (data macro 6)
   * - clock skew, latency at SS
     - -
     - 39.5 ps, 247.9 ps
   * - static drop at SS, VDD and VSS (limit)
     - 1.59% and 1.83% (3%)
     - 1.72% and 1.76% (2.34%)
   * - where the drop is worst (``make ir-estimate`` on the routed layout)
     - tag way 1
     - tag ways 1 (VDD) and 2 (VSS), 1.81% and 1.84% by the estimate
   * - router markers, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass

The centred feed array gives every point the base's current: the drop stays
below the base's on VSS although the current density is 1.25 times higher.
Both drops rest on the specification's macro estimates and are estimates.

.. list-table:: Power on the workload at SS, mW (``make power-groups``)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Base revision 2
     - ``l1pf_compact``
   * - clock network
     - 2.067
     - 2.129
   * - registers
     - 4.392
     - 4.376
   * - hold cells
     - 0.402
     - 0.349
   * - other logic
     - 1.534
     - 1.563
   * - standard cells
     - 8.395
     - 8.417
   * - macros, Liberty instance power
     - 50.563
     - 50.648
   * - macros, sign-off figure (Liberty power and estimates)
     - 98.563
     - 98.648
   * - block
     - 106.958
     - 107.065

The 48 mW of macro estimates are the specification's, and the macros'
Liberty power rests on typical-only views, so the macro and block figures
are estimates.

Worst paths
-----------

Setup at SS, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Path
     - Cause
   * - +66.6 ps
     - ``u_iw_trainer.op_entry[16]`` to ``s4_entry[5]``
     - the inter-warp trainer's one-cycle loop (forward mux, subtract,
       stride compare, confidence update), as in the base
   * - +66.8 ps
     - the same start to ``s4_entry[6]``
     - the same loop
   * - +68.6 ps
     - the same start to ``s4_event``
     - the same loop, into the event register of the streams
   * - +68.7 ps
     - the same start to ``s4_entry[15]``
     - the same loop
   * - +71.3 ps
     - ``u_stream_engine.g_stream[15].u_stream.valid`` to the throttle's
       ``issued_count[6]``
     - the issued count's carry chain behind the stream's valid

Hold at FF, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Path
     - Cause
   * - +8.3 ps
     - ``l2_fill_data[418]`` to ``u_data_array.north_data[418]``
     - an input port into its north register, padded to the ECO stage's
       7 ps margin; sign-off reads it 1.3 ps higher
   * - +8.6 ps
     - ``l2_fill_data[510]`` to ``north_data[510]``
     - the same
   * - +8.8 ps
     - ``l2_fill_data[489]`` to ``north_data[489]``
     - the same
   * - +9.2 ps
     - ``l2_fill_data[170]`` to ``north_data[170]``
     - the same
   * - +9.5 ps
     - ``l2_fill_data[95]`` to ``north_data[95]``
     - the same

Hold cells and the input-port lever
-----------------------------------

The tree stage was run a second time on the same placement with the 132
``lsu_addr`` registers clocked 10 ps ahead of the mean register arrival at
both corners (``input_lead_ports {lsu_addr*}``, ``input_lead {slow 10 fast
10}``, in a settings file over the compact layout's, on 4 threads), through
routing and the ECO stage, and its hold cells were classed on sign-off's FF
extraction of that layout (``make hold-cells`` with ``HOLD_PNR`` and
``HOLD_SIGNOFF`` on it). The tree stage put the registers on 5 buffers of
their own, 17.4 ps ahead of the mean at SS and 10.5 ps at FF.

.. list-table:: Hold cells by class (``make hold-cells``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Base revision 2
     - ``l1pf_compact``
     - with the lever
   * - scan links across leaf buffers
     - 16
     - 14
     - 19
   * - chain heads and tails
     - 9 and 0
     - 5 and 0
     - 5 and 0
   * - macro inputs
     - 492
     - 278
     - 297
   * - functional, launched from input ports
     - 1,154
     - 1,090 (260 on ``lsu_addr``)
     - 1,219 (359 on ``lsu_addr``)
   * - functional, launched from registers
     - 340
     - 984
     - 945
   * - output ports
     - 0
     - 233
     - 265
   * - total
     - 2,011
     - 2,604
     - 2,750

.. list-table:: The lever's other figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``l1pf_compact``
     - with the lever
   * - setup at SS (sign-off's extraction)
     - +66.6 ps
     - +70.6 ps
   * - hold at FF
     - +8.3 ps
     - +6.1 ps
   * - least macro clock lead at SS and FF (tree stage)
     - 60.3 ps and 31.1 ps
     - 61.5 ps and 31.8 ps
   * - standard-cell area, taps included (``make area-final``)
     - 6,201 um2
     - 6,192 um2

The lever raised the hold cells on the ``lsu_addr`` paths themselves, from
260 to 359, and 146 in all, and lost 2.2 ps of hold at FF, although it kept
setup and the macro leads. The port budgets count from a reference register
at the mean arrival, and a register on a buffer of its own shares less of
its clock path with that reference, so the early and late derates of the
unshared path probably take back more than the lead gives; this was
reasoned from the paths' structure and not traced path by path. It is not
kept. The code
stays in the tree stage, off in every layout.

The compact layout carries 593 more hold cells than the base. They lie in
the data array's register-to-register paths (``near_data`` to
``l1_fill_data`` 430, ``north_data`` to ``skid_data`` 354, ``skid_data`` to
the macros 259) and on the ``l1_fill_data`` outputs (233), where the base had
few: the registers of these paths stand farther apart in the denser channels
(the write and read data wire above), on leaves that the tree builds apart,
so the skew between them is padded. This was read from the classes and the
wire, and not traced leaf by leaf.

Hold margins
------------

Each stage's hold slack at FF against sign-off's FF extraction of this
layout, over the 9,485 ends under 30 ps (``make hold-gap VARIANT=compact``):

.. list-table:: Stage hold slack less sign-off's at FF, ps
   :header-rows: 1

   * - Stage and parasitics
     - Median
     - 90th percentile
     - Largest
     - Margin set
   * - tree, placement estimates
     - +0.3
     - +1.1
     - +20.6
     - 7
   * - global routes
     - +0.3
     - +1.1
     - +15.6
     - 7
   * - ECO stage, its extraction
     - +0.4
     - +0.9
     - +5.2
     - floor 6, margin 7

5 ps plus each 90th percentile, rounded up to whole picoseconds, gives the
base's margins again, so ``flow/compact/config.tcl`` sets them with this run
named, and the first layout stands. Sign-off keeps +8.3 ps at FF, above the
+5 ps that the shader core's flat timing needs.

Not checked here
----------------

The compact layout's trial metal change, its hand-off views and the
``--release`` bars were not run in this record; the release run covers them.
The memory of this sign-off run alone was not measured: the machine's used
memory peaked at 17.2 GiB while it ran beside the lever's layout and hold
sessions.
