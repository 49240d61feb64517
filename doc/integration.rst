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

After a core reset the block forgets its outstanding requests and makes none
for 1,024 ``core_clk`` cycles. The L2 must return all beats of the requests
made before the reset within those 1,024 cycles after the reset ends, or be
reset together with the core domain. A beat that arrives later can match a new
request with the same ID and write the old line's data into it.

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

``core_clk`` runs at 900 MHz and ``apb_clk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 100 MHz and ``scan_en`` is 1, and in
functional mode ``scan_en`` is held at 0. Both clocks must run during either
reset, since the reset pins are sampled by synchronizers.

``core_rst_n`` must stay low for at least 48 ``core_clk`` cycles and
``apb_rst_n`` for at least 4 ``apb_clk`` cycles. They may come in any order and
may overlap. A reset of the core domain alone is supported, and so is a reset
of the APB domain alone.

When the core domain is reset, the neighbours must abandon their outstanding
transfers. An instruction or probe operation taken up to the edge at which the
internal reset rises is lost, a response under way stops, and a lookup whose
response has not left by then gets none. The ready outputs fall at the third or
fourth ``core_clk`` edge after ``core_rst_n`` falls.


Power
-----

The block's supply pins are its M9 straps. The shader core's grid must connect
to them at feed points on a 30 um square array, starting 15 um from the core's
lower-left corner, each on the nearest M9 strap of its net. Sign-off IR drop
uses these points.

The static drop inside the block is held to 3% of the supply per rail,
18.9 mV at SS (0.63 V, 100 C). That is the block's share of the chip's budget,
and the drops add, so the chip's grid must keep its drop up to the feed points
within the rest. The 14 macros are estimated at 48 mW (3 mW for each
``fakeram_256x64`` and 4 mW for each register file), since they have no power
model. The eight data macros draw about 24 mW in the north-west corner, nearly
3 W/mm2.


Boundary timing
---------------

The block's budgets leave the outside these shares of the 1.111 ns core
cycle, measured from the mean clock arrival at the block's registers:

=============================  ==========================================
Ports                          Allowed outside the block
=============================  ==========================================
``lsu_*`` and ``l1_*`` inputs  500 ps input delay
``l1_*`` outputs               445 ps output delay
``l2_*``                       610 ps each way
``apb_p*``                     5 ns each way at 10 ns
=============================  ==========================================

Each input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and each output to
carry 4 fF.


Memory release
--------------

The data array uses eight ``fakeram_256x64`` and no ``fakeram_256x128``, the
shape that the memory release withdrew. The block is built against a copy of
the installed platform without that shape, and its release check fails if the
shape appears in any netlist or layout. The rebank keeps the latency, and its
outputs are compared cycle for cycle with a behavioural model of the withdrawn
four-macro array (specification, Memory release).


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
     - Final layout
   * - LEF
     - Abstract with pins on the edges listed above and supplies on M9
   * - Liberty
     - Timing model per corner, SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
       (0.7 V, 25 C), written from the functional constraints
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - Constraints of the functional and shift modes

The timing models and IR figures rest on macros with a typical view only and
estimated power. They are estimates until measured views replace them.
