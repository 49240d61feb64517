l1pf integration notes
======================

l1pf is placed once in each shader core, beside the L1 data cache. Its LSU
and L1 ports are on the west edge, the L2 request and fill ports on the north
edge, and APB, clocks, resets and scan on the south edge. The east edge has no
pins. These notes give what the neighbours and the chip must provide. The
behaviour at the ports is in the interface specification (l1pf interface).


L2
--

Each request must be answered with two fill beats that carry its ID, beat 0
and beat 1, in either order and possibly between beats of other requests. The
block keeps ``l2_fill_ready`` high outside a core reset, so the L2 needs no
buffering for fills. The block does not have two requests outstanding for one
line or for one ID.

The L2 must send each beat of a request exactly once. A repeated beat is
outside the protocol, and the probe latency bounds do not hold for it.

After a core reset the block forgets its outstanding requests and makes none
for 1,152 ``core_clk`` cycles. The L2 must return all beats of the requests
made before the reset within those 1,152 cycles after the reset ends, or be
reset together with the core domain. A beat that arrives later can match a
new request with the same ID and write the old line's data into it. The
period is counted in cycles, so its length in time depends on the grade.

=========================  ===================  ==============================
Grade                      ``core_clk`` period  L2 answers old requests within
=========================  ===================  ==============================
900 MHz (``l1pf``)         1.111 ns             1.28 us after the reset ends
1.0 GHz (``l1pf_1ghz``)    1.0 ns               1.15 us after the reset ends
=========================  ===================  ==============================

Both bounds are at least the 1.14 us of release 1.1 at 900 MHz, so one L2
that met that bound serves both grades. Release 1.1 and base revision 1
without its metal revision had a quiet period of 1,024 cycles, 1.14 us at
900 MHz and 1.02 us at 1.0 GHz. Base revision 2 has the 1,152 cycles in its
base layers.

The block can drop ``l2_req_valid`` without a transfer when its core domain
enters reset. The L2 must then forget that request.


L1
--

For each line that a store writes, the L1 must send an invalidate
(``l1_probe_op`` 1) after the store is ordered at the L2. Where writes of other
cores must become visible, for example at an acquire or a kernel boundary, it
must send a flush (``l1_probe_op`` 2). Probe operations are handled in the
order taken, and a lookup taken after the invalidate does not return the old
line. A lookup taken before it may still return the line as it was before the
store, and the L1 must treat that response as ordered before the store.

The L1 must take a response beat in each cycle in which ``l1_fill_valid`` is
high. An uncontended lookup answers in 5 cycles, and the interface
specification bounds the latency under contention. ``l1_missq_count`` must
give the L1 miss-queue occupancy in each cycle, since it lowers the
prefetch degree while the queue is busy.


LSU
---

``lsu_ready`` is high whenever the core domain is out of reset, and the LSU can
offer one instruction per cycle without stalls.


Clocks and resets
-----------------

``core_clk`` runs at 900 MHz or, in the faster grade, at 1.0 GHz, one eighth
of an 8.0 Gb/s pin rate. ``apb_clk`` runs at 100 MHz in both, asynchronous to
``core_clk``. One layout serves both grades. In scan shift both run at 100 MHz and ``scan_en`` is 1, and in
functional mode ``scan_en`` is held at 0. Both clocks must run during either
reset, since the reset pins are sampled by synchronizers.

``core_rst_n`` must stay low for at least 48 ``core_clk`` cycles and
``apb_rst_n`` for at least 4 ``apb_clk`` cycles. They may come in any order and
may overlap. A reset of the core domain alone is supported, and so is a reset
of the APB domain alone.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low
     - Alone, it
   * - ``core_rst_n``
     - 48 ``core_clk`` cycles
     - clears the trainers, streams, filter, in-flight requests, line states,
       probe pipeline, response queue, counters and the core copy of the
       configuration, and starts the 1,152-cycle quiet period. The core runs
       on the reset values until the APB domain sends the configuration
       again, which it does once it sees the core leave reset.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - returns the registers to their reset values, abandons a counter read
       under way and sends the reset values to the core when it ends. The
       core keeps its copy until that transfer arrives.

The 48 cycles cover the synchronizer, the three-cycle flag into the APB
domain at 100 MHz and the configuration handshake, so that every pipeline and
handshake is cleared before the reset ends.

When the core domain is reset, the neighbours must abandon their outstanding
transfers. An instruction or probe operation taken up to the edge at which the
internal reset rises is lost, a response under way stops, and a lookup whose
response has not left by then gets none. The ready outputs fall at the third or
fourth ``core_clk`` edge after ``core_rst_n`` falls.


Power
-----

The block's supply pins are VDD and VSS straps on M9, 1.6 um wide, running
north to south over the whole die height. M8 carries the block's own straps
under them, and the abstract blocks M1 to M8 over the whole die, so the shader
core reaches the block's supply on M9 only and routes over it on no layer
below M9. The shader core's grid must connect to the M9 straps at feed points
on a 30 um square array, starting 15 um from the core's lower-left corner,
each on the nearest M9 strap of its net. Sign-off IR drop uses these points,
and the hand-off reference gives the drop and the power it rests on.

The static drop is held to 3% of the supply per rail, 18.9 mV at SS (0.63 V,
100 C), for the block and the shader core's grid together, since the drops
add. The block's own drop, measured from the feed points, is an estimate (see
the hand-off reference). The shader core's grid must keep its own drop up to
the block's M9 feed points within what the block leaves at the grade used.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Grade
     - 900 MHz (``l1pf``)
     - 1.0 GHz (``l1pf_1ghz``)
   * - ``core_clk``
     - 1.111 ns
     - 1.0 ns
   * - block power on the workload at SS
     - 107.0 mW
     - 118.8 mW
   * - block's drop, worse rail
     - 11.6 mV, 1.83%
     - 12.8 mV, 2.04%
   * - left to the shader core's grid
     - 1.17% (7.3 mV)
     - 0.96% (6.1 mV)
   * - port budgets outside the block
     - as in Boundary timing
     - the same delays, so the block keeps 111 ps less of each cycle

At 1.0 GHz the shader core's grid carries 1000/900 of its 900 MHz current,
about 4.7 mV where it drops 4.2 mV at 900 MHz.


Boundary timing
---------------

The two clocks are asynchronous to each other, and every crossing between
them is synchronized inside the block, so the integrator needs no constraint
between them. The block's budgets leave the outside these shares of each
cycle, measured from the clock arrival at the block's registers:

=============================  ==========================================
Ports                          Allowed outside the block
=============================  ==========================================
``lsu_*`` and ``l1_*`` inputs  500 ps input delay
``l1_*`` outputs               445 ps output delay
``l2_*``                       610 ps each way
``apb_p*``                     5 ns each way at 10 ns
=============================  ==========================================

Each input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and each output to
carry 4 fF. The resets are asynchronous pins and carry no budget. In shift
mode ``scan_in`` and ``scan_out`` have 5 ns each way at 10 ns, and every other
port keeps its functional budget.

Hold inside the block is closed with at least 7 ps of slack at FF beyond the
8 ps uncertainty, in every layout, in both modes and at each grade, because
the block's internal hold paths read 4 to 6 ps worse in flat timing of the
shader core than in the block alone. An end at +7 ps therefore keeps between
+1 and +3 ps there. Sign-off holds every level to this margin. The base
keeps +7.3 ps at FF, on paths from the APB inputs into the configuration
registers, the wide layout +8.9 ps and the compact layout +8.3 ps.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Layers
   * - west
     - ``lsu_*``, ``l1_*``
     - M4 (442) and M6 (292)
   * - north
     - ``l2_*``
     - M5 (318) and M7 (242)
   * - south
     - ``apb_*``, ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``,
       ``scan_*``
     - M5 (65) and M7 (39)
   * - east
     - none
     -

The abstract gives the exact shape of each pin.


Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` at 1. Each chain
starts at ``scan_in[n]`` and ends at ``scan_out[n]``. The scan flops have only
an inverted output, so a chain can invert the data. ``make scan-shift`` flushes
every chain of the final netlist and gives the inversion of each.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``core_clk``
     - 1,009 each
   * - 7
     - ``core_clk``
     - 1,005
   * - 8
     - ``apb_clk``
     - 90

Synchronizer and reset synchronizer flops are not on the chains. In
functional mode ``scan_en`` must be held at 0.

Each ``scan_out[n]`` is the chain tail ANDed with ``scan_en`` by an AND2
in the base layers, so the scan outputs are 0 in functional mode, known
from the first clock edge and quiet while the function runs. In shift mode
they carry the chains. Release 1.2 had the same gating from spare cells in
metal revision 1.

The chains of base revision 2 follow the clock tree, not the placement, so
their order differs from release 1.2's, and test patterns must be made
again. The hand-off view ``l1pf_scan_chains.txt`` gives each chain's clock,
length, scan ports, head, tail and the order of its flops from ``scan_in``
to ``scan_out``. The flops have only inverted outputs, so the data is
inverted once at each flop, and ``make scan-shift`` gives the resulting
inversion of each chain.


Revisions and metal-only changes
--------------------------------

The REVISION register (APB 0x018) reads 0x0000_0200 in release 1.3: base
revision 2 in bits 15:8 and metal revision 0 in bits 7:0. The base revision
changes only with new base layers. Each metal revision bit is a net beside
the APB registers wired to one cell of a TIEHI and TIELO pair that stands
next to it, so a later metal revision changes wires only.

The layout carries 46 groups of spare cells on a 20.16 um grid, each with two
INVx1, an INVx2, a BUFx2, a BUFx4, a NAND2x1, two NOR2x1, an AND2x2, an
OR2x2, an XOR2x1, an AO22x1, an AOI21x1, an OAI21x1 (RVT) and a DFFHQNx1
(LVT), their inputs tied low and outputs open. The hand-off spare list gives
every spare cell and tie cell with its master, function and place. In base
revision 2 all of them are free.

A metal revision of base revision 2 is made on its routed layout: the logic
change is written as connections to spare cells near the logic and to the
next revision bit's tie pair, only the nets that it touches are routed
again, and the new masks are those of the layers whose shapes change. The
base layers, V7, M8, V8 and M9 stay as they are. Release 1.3 proves this
path with a trial that sets metal revision bit 0 and is signed off as level
``l1pf_metal_trial`` but not shipped. Release 1.2's metal revision 1 changed
M1 to M7 and V1 to V6 of base revision 1 in the same way.


Memory release
--------------

The data array uses eight ``fakeram_256x64`` and no ``fakeram_256x128``, the
shape that the memory release withdrew. The block is built against a copy of
the installed platform without that shape, and its release check fails if the
shape appears in any netlist or layout. The rebank keeps the latency, and its
outputs are compared cycle for cycle with a behavioural model of the withdrawn
four-macro array (hand-off reference, Memory release).


Macro layouts
-------------

The platform has no layout for the four macro shapes, so the block's GDS
holds its 14 macro instances as empty cells named after the shapes
(``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64`` and
``fakeregfile_32x46``). The integrator must merge the macros' layouts into
the chip's GDS before DRC and LVS of the shader core. Their LEF views are
those of the released platform copy.


Hand-off views
--------------

``make handoff`` builds the views below, and the hand-off reference
(l1pf hand-off views) describes how they are made and checked.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Final layout of base revision 2, metal revision 0
   * - LEF
     - Abstract with pins on the edges listed above and supplies on M9
   * - Liberty
     - Timing model per corner, SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
       (0.7 V, 25 C), written from the functional constraints, one set for
       both grades
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics per corner
   * - Spare list
     - Every spare cell and revision tie cell with its master, function and
       place
   * - Scan chains
     - Each chain's clock, length, ports, head, tail and order
   * - SDC
     - Constraints of the functional and shift modes for each grade, 900 MHz
       (``l1pf_func.sdc``, ``l1pf_shift.sdc``) and 1.0 GHz
       (``l1pf_1ghz_func.sdc``, ``l1pf_1ghz_shift.sdc``), with the driving
       cell named without a corner's library

The timing models and IR figures rest on macros with a typical view only and
estimated power. They are estimates until measured views replace them.


Wide-memory layout
------------------

``l1pf_w256`` is a second layout of the block for the same slot in the
shader core. It differs from the base only inside: the data array stands on
two ``fakeram7_256x256`` in place of eight ``fakeram_256x64``, and its views
are built by ``make handoff VARIANT=w256`` into ``build/w256/handoff/`` with
the same file names and the cell name ``l1pf``. It has the 900 MHz grade
only. Either layout can be dropped in without a change to the shader core's
floorplan, grid or constraints.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision 2 (``l1pf``)
     - Wide-memory layout (``l1pf_w256``)
   * - data macros
     - eight ``fakeram_256x64``, 16.72 x 42.0 um
     - two ``fakeram7_256x256``, 33.25 x 84.0 um, macro 0 bits 255:0 and
       macro 1 bits 511:256 of each beat
   * - REVISION
     - 0x0000_0200
     - 0x0001_0100 (layout variant 1 in bits 23:16)
   * - block power on the workload at SS, 900 MHz
     - 107.0 mW
     - 107.1 mW
   * - block's drop, worse rail
     - 11.6 mV, 1.83% (held to 3%)
     - 12.0 mV, 1.90% (held to 2.34%)
   * - macro layouts to merge
     - ``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``,
       ``fakeregfile_32x46``
     - ``fakeram7_256x256``, ``fakeregfile_128x64``, ``fakeregfile_64x64``,
       ``fakeregfile_32x46``

Equal in both: the ports and their function, the latencies and throughput,
the outline (187.92 x 125.28 um), every signal pin's name, layer and place,
the supply pins, the feed points, the boundary timing budgets, the hold kept
at FF (at least +7 ps), the scan ports and chain count, and the SDC modes.
A project check compares the wide layout's abstract with the base's and
fails on any difference of outline, signal pin or supply pin.

The wide layout's drop is held to 2.34% per rail, so that with the 0.66% that
the shader core's grid takes in front of the feed points at 900 MHz the sum
stays within 3%, as for the base at 1.0 GHz. The power and drop rest on the
same macro accounting as the base's: each 256x256 is charged 19.8 mW, what
four 256x64 are charged less the Liberty share that it carries itself, so
that the data array draws about 45 mW in both layouts. Both are estimates
from typical-only macro views. The rebank onto two 256x256 keeps the eight
macros' organisation and latency, and its workload is compared cycle for
cycle with the withdrawn 256x128 shape's model, as the base's is.

Compact layout
--------------

``l1pf_compact`` is a third layout of the base's design for a smaller slot in
the shader core: the same RTL, macros and ports on a die of 168.48 x
112.32 um. Its revision 2 (REVISION 0x0002_0200) is closed at 1.0 GHz and
serves both grades from one netlist and one layout, signed off as
``l1pf_compact`` at 900 MHz and ``l1pf_compact_1ghz`` at 1.0 GHz, as the
base's two levels are. It replaces revision 1 (0x0002_0100, release 1.5,
900 MHz only) in the same place: the outline, the pins (names, layers and
places), the supply pins and the 24 feed points equal release 1.5's compact
abstract, so a shader core integrated with release 1.5 takes it without
change. Its views are built by ``make handoff VARIANT=compact`` into
``build/compact/handoff/`` with the same file names and the cell name
``l1pf``. Its constraints are ``l1pf_compact_func.sdc`` and
``l1pf_compact_shift.sdc`` at 900 MHz and ``l1pf_compact_1ghz_func.sdc`` and
``l1pf_compact_1ghz_shift.sdc`` at 1.0 GHz, and its timing models are one
for each corner, as the base's. Unlike the wide layout it needs a slot and
grid of its own in the shader core's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision 2 (``l1pf``, ``l1pf_1ghz``)
     - Compact revision 2 (``l1pf_compact``, ``l1pf_compact_1ghz``)
   * - die
     - 187.92 x 125.28 um, 23,543 um2
     - 168.48 x 112.32 um, 18,924 um2
   * - starting utilization, after routing
     - 56% (55.5%), 58.0%
     - 70% (69.6%), 73.1%
   * - REVISION
     - 0x0000_0200
     - 0x0002_0200 (layout variant 2 in bits 23:16, base revision 2)
   * - pins
     - release 1.0's places
     - release 1.5's compact places: the base's names, layers, edges and
       order along each edge; the abstract ``l1pf.lef`` holds them
   * - supply pins
     - 33 VDD and 34 VSS straps on M9, 1.6 um wide at 5.4 um
     - 31 VDD and 31 VSS straps on M9, 1.6 um wide at 5.4 um
   * - feed points
     - 24, on a 30 um array from 15 um inside the die's corner
     - 24, on a 30 um array centred on the core, in
       ``signoff/l1pf_compact_feeds.toml``
   * - block power on the workload at SS
     - 107.0 mW at 900 MHz, 118.8 mW at 1.0 GHz
     - 107.3 mW at 900 MHz, 119.2 mW at 1.0 GHz
   * - block's drop, worse rail
     - 1.83% at 900 MHz (held to 3%), 2.04% at 1.0 GHz (held to 2.25%)
     - 11.1 mV, 1.76% at 900 MHz (held to 2.34%), 12.3 mV, 1.95% at 1.0 GHz
       (held to 2.25%)
   * - hold kept at FF, both grades
     - +7.3 ps
     - +8.3 ps

The feed points of the compact layout, die coordinates in um, each on the
nearest M9 strap of its net to the array points x = 9.24 + 30i (i = 0 to 5)
and y = 11.16 + 30j (j = 0 to 3):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Points (x at each of y = 11.16, 41.16, 71.16 and 101.16 um)
   * - VDD
     - x = 6.94, 39.34, 71.74, 98.74, 131.14, 158.14
   * - VSS
     - x = 9.64, 36.64, 69.04, 101.44, 128.44, 160.84

Each point carries the base's current at the same grade, so the shader
core's grid takes the same share in front of them as in front of the
base's: 0.66% at 900 MHz and 1000/900 of that at 1.0 GHz. The block's drop is
therefore held to 2.34% per rail at 900 MHz and 2.25% at 1.0 GHz, so that
the two stay within the requirements' 3% together at each grade. The drop
rests on the specification's macro estimates (3 and 4 mW at 900 MHz, 3.34
and 4.45 mW at 1.0 GHz, for the same accesses per cycle) and on
typical-only macro views, and is an estimate.

The quiet period after a core reset is the base's 1,152 cycles, so the L2's
bound on answering old requests is the base's at each grade: 1.28 us at
900 MHz and 1.15 us at 1.0 GHz after the reset ends.

Equal to the base: the ports and their function, the latencies and
throughput, the boundary timing budgets at each grade, the scan ports, the
nine chains stitched along the clock tree with their definitions in the
hand-off, the SDC modes and the macro layouts to merge
(``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``,
``fakeregfile_32x46``).
