l1pf hand-off views
===================

l1pf is handed to the shader core as a hard block of 187.92 by 125.28 um. It
has 1,398 signal port bits, supply pins on M9 and 14 SRAM macros inside. One
layout serves two speed grades, which sign-off checks as two levels. The
layout handed off is base revision 2 at metal revision 0 (REVISION reads
0x0000_0200), which sign-off checks as the levels ``l1pf`` and
``l1pf_1ghz``.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 24 20 28 28

   * - Level
     - ``core_clk``
     - Functional constraints
     - Shift constraints
   * - ``l1pf``
     - 1111 ps (900 MHz)
     - ``l1pf_func.sdc``
     - ``l1pf_shift.sdc``
   * - ``l1pf_1ghz``
     - 1000 ps
     - ``l1pf_1ghz_func.sdc``
     - ``l1pf_1ghz_shift.sdc``

The committed constraints take the ``core_clk`` period from the environment
variable ``CORE_PERIOD_PS`` (1111 ps when it is unset). ``apb_clk`` runs at
10 ns in both grades, and so does ``core_clk`` in the shift mode.

``make handoff`` writes the views of both grades into ``build/handoff`` from
the base's routed database, ``build/pnr/final.odb`` (``HANDOFF_SOURCE``),
checks them against each other and compares the
abstract with release 1.1's. It does not route. The routed
files (``final.odb``, ``final.def``, ``final.v`` and ``final.gds``) are first
copied into ``build/handoff/work``, and every view is made from that copy. The
copy is refused if a file changes while it is read, or if the four files are
not from one run of the final stage. Only the views that depend on changed
files are made again.

Every figure in this document comes from run release-1.0 unless another run
is named. That run was ``make signoff`` in a fresh clone of the release
commit, and its last step was ``make handoff`` with the release's own
scripts (runs/release-1.0.rst). Release 1.3 keeps release 1.0's outline, pins
and supply pins, which its comparison with release 1.1's abstract shows.


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``l1pf.gds``
     - Final layout, a copy of ``final.gds``
   * - ``l1pf.lef``
     - Abstract with signal pins on M4 to M7, obstructions over the whole
       die on M1 to M8, and the supply pins VDD and VSS on the M9 straps
   * - ``l1pf_SS.lib``, ``l1pf_TT.lib``, ``l1pf_FF.lib``
     - Timing model of each corner
   * - ``l1pf.v``
     - Netlist without fill and tap cells, equal to ``final.v``
   * - ``l1pf_physical.v``
     - Netlist with every cell and the supply connections
   * - ``l1pf_SS.spef``, ``l1pf_TT.spef``, ``l1pf_FF.spef``
     - Parasitics of each corner
   * - ``l1pf_func.sdc``, ``l1pf_shift.sdc``
     - Constraints of the functional and shift modes at 900 MHz (level
       ``l1pf``), written after the clock tree
   * - ``l1pf_1ghz_func.sdc``, ``l1pf_1ghz_shift.sdc``
     - Constraints of the functional and shift modes at 1.0 GHz (level
       ``l1pf_1ghz``), written after the clock tree
   * - ``l1pf_spares.txt``
     - Every spare cell and revision tie cell with its master, function and
       place, and whether it is free, a tie or the wired cell of a revision
       pair
   * - ``l1pf_scan_chains.txt``
     - Each scan chain's clock, length, scan input and output, head and
       tail, and its flops in order from ``scan_in`` to ``scan_out``

Integration takes ``l1pf.v`` for simulation, timing and equivalence, and
``l1pf_physical.v`` for LVS of the shader core. Both come from the copied
database, and the build stops unless ``l1pf.v`` equals ``final.v``.

.. list-table:: Corners of the timing models
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Cell libraries
     - Voltage
     - Temperature
   * - SS
     - ``*_SS_*``
     - 0.63 V
     - 100 C
   * - TT
     - ``*_TT_*``
     - 0.70 V
     - 25 C
   * - FF
     - ``*_FF_*``
     - 0.77 V
     - 0 C

The voltages and temperatures are those that the router wrote into each
model from the cell libraries.


Abstract
--------

The router writes the abstract with every layer in use blocked over the whole
die. ``scripts/trim_abstract.py`` then keeps the obstructions on M1 to M8 and
drops those on the implant layers and M9, and it stops if a signal pin lies
outside M1 to M8 (every signal pin is on M4 to M7). The supply pins stay as
the power grid leaves them, 33 VDD and 34 VSS straps on M9, 1.6 um wide.

.. list-table:: Signal pins of the abstract
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Pins
   * - M4
     - 442 (west)
   * - M5
     - 383 (318 north, 65 south)
   * - M6
     - 292 (west)
   * - M7
     - 281 (242 north, 39 south)

M8 carries the block's own supply straps under the M9 pins, so M8 is blocked
over the whole die and the shader core reaches the block's supply on M9
only.


Timing models
-------------

Each corner's model is written in a router session of its own, which reads
only that corner's cell libraries and the macros' views. With several corners
loaded, the fast model would take the slow clock-to-output delays. The macros
have one typical view, and it serves every corner. The session extracts the
routed design, reads the result back and writes the model with
``write_timing_model``.

The models are made in the functional mode only, with both clocks
propagated and asynchronous to each other. The port budgets are those of the
functional constraints. The session reads them at the layout's own period of
1000 ps, but no arc of a model depends on the period. Setup and hold arcs
and clock-to-output delays are measured from the clock pin, and the period
only sets the required times, which a model does not carry. The three models
therefore serve both grades, and each grade pairs them with its own
constraints.

.. list-table:: Views of each grade
   :header-rows: 1
   :widths: 24 38 38

   * - Level
     - Timing models
     - Constraints
   * - ``l1pf``
     - ``l1pf_SS.lib``, ``l1pf_TT.lib``, ``l1pf_FF.lib``
     - ``l1pf_func.sdc``, ``l1pf_shift.sdc``
   * - ``l1pf_1ghz``
     - ``l1pf_SS.lib``, ``l1pf_TT.lib``, ``l1pf_FF.lib``
     - ``l1pf_1ghz_func.sdc``, ``l1pf_1ghz_shift.sdc``

.. list-table:: Port budgets of the timing models
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget outside the block
   * - ``lsu_*`` and ``l1_*`` inputs
     - 500 ps input delay
   * - ``lsu_ready``, ``l1_probe_ready`` and ``l1_fill_*``
     - 445 ps output delay
   * - ``l2_*``
     - 610 ps each way
   * - ``apb_p*``
     - 5 ns each way
   * - ``scan_*``
     - none in the functional mode (shift only)

Every input meets a register and every output leaves one, so no arc of the
models passes through a macro, and no arc rests on the macros' typical-only
views. The macros do set the block's internal paths, which sign-off times
with their typical view and a 10% derate at every corner. The slack figures
of the internal paths that start or end at a macro are therefore estimates,
and the clock latency that the models carry includes no macro.

The model's constraints are ``constraints/func.sdc`` and the file that it
sources, copied into ``build/handoff/work/constraints`` with the
``set_driving_cell`` lines removed. Those lines name the slow library, and
the model would count the clock ports' driving cell into every arc. The copy
lives in the build folder and is never committed. It is read with the clock tree
marked as built, so the clocks are propagated and each port budget takes the
register nearest the mean clock arrival as its reference.

Each model has 1,398 pins, with 2,591 arcs related to ``core_clk`` and 118
related to ``apb_clk``, not counting the clock pins' own checks. The router
warns that a model leaves out exceptions given with ``-to`` or
``-through``. In the functional constraints these are the setup waiver on
``scan_out`` and the exceptions between the two clocks, and both are in the
hand-off SDC.


Parasitics
----------

``extract_parasitics`` runs with the platform's ``rcx_patterns.rules`` in each
corner's session. ASAP7 has one set of extraction rules, which serves all
three corners. Each file holds 44,406 nets, and the three files give every
net the same total capacitance.


Constraints
-----------

Each grade's constraints are written by ``write_sdc`` from the committed
``func.sdc`` and ``shift.sdc``, in one router session a mode and grade, with
``CORE_PERIOD_PS`` set to the grade's period. The period must be given,
because the flow's settings would otherwise default it to the layout's 1000
ps. The session loads the SS and FF libraries, as the flow's stages after the
clock tree do, and reads the SS parasitics. The written files give the
clocks as propagated and the port delays against a register's clock pin. The
shift constraints of the two grades differ only in the crossing and reset
bounds, which keep the grade's functional period.

The constraints are corner-neutral. ``write_sdc`` names the library that
holds each input's driving cell, and that is the slow library
(``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``). A session that timed the block
at TT or FF with it would take the driver from the slow library, or stop if
that library is not loaded. The script therefore removes ``-library`` from
every ``set_driving_cell``, which leaves the cell alone
(``BUFx2_ASAP7_75t_L``). Every corner's Liberty has that cell, so the driver
is taken from the corner that the session reads. Release 1.0's constraints
still name the slow library, so they fail the consistency check below.


Consistency check
-----------------

``scripts/check_handoff.py`` reads the netlist, the abstract, each timing
model and ``final.def``, and fails on any of the faults below. It also fails
when a file cannot be read, and on a Liberty statement that it does not
parse.

- A port bit of the netlist's top module is not a pin of the abstract, or has
  another direction there.
- A signal pin of the abstract is not a port of the netlist.
- A port bit is not a pin of a timing model, or has another direction there,
  or the model has a pin that the netlist lacks.
- A timing model has no arc related to ``core_clk`` or to ``apb_clk``.
- The abstract's size differs from the DEF's die area.
- A command of a hand-off SDC names a corner's library, that is, a library
  whose name holds ``_SS_``, ``_TT_`` or ``_FF_``. The check reads the
  library given with ``-library``, and the library part of ``get_libs``,
  ``get_lib_cells``, ``get_lib_pins``, ``-lib_cell`` and ``-lib_pin``.
  Comments are not commands, so the router's header line, which lists the
  libraries loaded, is not a fault.
- The ``core_clk`` period of a hand-off SDC is not that of its grade and mode
  (1111 ps, 1000 ps, and 10,000 ps in the shift mode).
- A timing model's library name gives no corner, a corner has no model or
  two, or a delay arc (clock-to-output, combinational or clock insertion) is
  not faster at FF than at TT, and at TT than at SS, at the first point of
  its table. A model written with a slower corner's libraries also loaded
  takes that corner's delays, which would hide hold misses at the shader
  core.

On release 1.3's views (run release-1.3) the check compares 2,372 delay
arcs between each pair of corners. The highest ratio is 0.843 between FF
and TT and 0.786 between TT and SS, both on the ``core_clk`` insertion.

``make handoff-check-fails`` runs it on the small views in
``tests/cases/handoff``, which hold nine planted faults. The target passes
only if the check fails and reports each of them.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 30 70

   * - File
     - Fault
   * - ``l1pf.lef``
     - ``apb_pready`` is an input, the netlist's is an output
   * - ``l1pf_FF.lib``
     - ``l2_req_valid`` is missing
   * - ``l1pf_FF.lib``
     - no arc is related to ``apb_clk``
   * - ``l1pf_SS.lib``
     - the clock-to-output rise of ``apb_pready`` equals the FF model's
   * - none
     - no model at TT
   * - ``l1pf.lef``
     - the size is 187.92 by 125.01 um, the die 187.92 by 125.28 um
   * - ``l1pf_1ghz_func.sdc``
     - ``core_clk`` at 1111 ps, the grade has 1000 ps
   * - ``l1pf_1ghz_func.sdc``
     - ``set_driving_cell`` names ``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``
   * - ``l1pf_1ghz_func.sdc``
     - ``set_timing_derate`` names a TT library in ``get_lib_cells``

The scan chain view is written from the chain record of the tree stage by
``scripts/scan_definitions.py`` and then checked against the hand-off
netlist: each chain is traced from its scan output back through the AND
with ``scan_en`` and the flops' scan inputs to ``scan_in``, and its clock,
length, head, tail and order must equal the view's. ``make
scan-view-fails`` gives the check a view of a small netlist with a chain's
order broken, a wrong length, clock and tail, and a chain missing. It
passes only if each of the five faults is reported, and if a view that it
cannot read fails the check.


Comparison with release 1.1
---------------------------

The block must drop into the place that release 1.1's abstract took in the
shader core, which is release 1.0's. ``make handoff`` therefore ends with
``make handoff-compare``, which runs ``scripts/compare_lef.py`` on release
1.1's abstract and the new
``l1pf.lef``. It compares the abstracts' outline (size, origin and class),
every signal pin's name, direction, use, layers and rectangles, and the
supply pins VDD and VSS with their layers and rectangles. Coordinates are
compared exactly as written. Any difference in these fails the comparison.
Obstructions are compared layer by layer as well, but their differences are
only reported, because they can change wherever the layout changes. A file
that cannot be read fails the comparison too.

``REFERENCE_LEF`` gives release 1.1's abstract, by default
``build/rel11/handoff/l1pf.lef``. The file is built, never committed. Where it
is missing, ``make handoff`` (and so ``make signoff``) first runs ``make
release-1.1-lef``, which clones the repository into ``build/rel11/source``,
checks out the release commit cc5614f and runs its own ``make route`` and
``make build/handoff/l1pf.lef`` there with the clone's empty build folder.
This takes about three minutes. The same steps by hand:

.. code-block:: sh

   git clone <repository> l1pf-1.1
   cd l1pf-1.1
   git checkout cc5614f
   make route build/handoff/l1pf.lef

The abstract is then ``build/handoff/l1pf.lef`` in that clone, and it can be
named on the command line, as in ``make handoff-compare
REFERENCE_LEF=../l1pf-1.1/build/handoff/l1pf.lef``. Release 1.0's abstract is
built the same way by ``make release-1.0-lef`` from commit 468a745, whose pin
stage ``make pin-places`` reads.

``make handoff-compare-fails`` runs the comparison on two small abstracts in
``tests/cases/handoff``. ``l1pf_moved.lef`` differs from ``release_1.0.lef``
in four ways, each of which must be named, and the obstructions that follow
its outline must be reported without being counted.

.. list-table:: Planted differences
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Difference in ``l1pf_moved.lef``
   * - signal pin
     - ``lsu_addr[1]`` moved up by 0.192 um
   * - signal pin
     - ``apb_pready`` on M7, M5 in the reference
   * - supply pin
     - the VSS strap ends 0.27 um lower
   * - outline
     - 187.92 by 125.01 um, the reference 187.92 by 125.28 um


Memory release
--------------

The memory release withdrew ``fakeram_256x128``, on which the data array was
planned as four macros of 128 bits each. The array is rebanked onto eight
``fakeram_256x64``. All eight share one address, {set[4:0], way[1:0],
beat}, so a line of set s and way w lies in rows 8s + 2w (beat 0) and
8s + 2w + 1 (beat 1) of every bank, and bank m holds bits 64m + 63 to 64m of
each 512-bit beat. The withdrawn array held bits 128n + 127 to 128n in macro
n at the same rows. Reads return data one edge after the read edge, as the
withdrawn shape did, so the pipeline keeps its stages.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - probe accepted to first data beat, uncontended
     - 5 cycles, limit 6 (FIGURE probe_to_data_cycles)
   * - lines drained per cycle, lookups that hit alone
     - 0.50 (FIGURE drain_rate), at least 0.50
   * - lines filled per cycle, fills alone
     - 0.50 (FIGURE fill_rate), at least 0.50
   * - lines per cycle, fills and hits waiting together
     - 0.51 (FIGURE line_rate), at least 0.50

The figures are from the workload run of the testbench in run release-1.0.
``make withdrawn-compare`` ran the sustained workload on the eight-bank array
and on a test-only array of four behavioural models of the withdrawn shape,
and compared every block output in every cycle. In run release-1.0 it gave
20,901 identical cycles. A clean build holds no instance of the
withdrawn shape: ``make release-check`` fails if the shape is in the
platform copy, in any netlist or in the layout, and it passed in run
release-1.0.

Macro layouts
-------------

The platform has no layout for the macros, so ``l1pf.gds`` holds the 14
macro instances as empty cells (``fakeram_256x64``, ``fakeregfile_128x64``,
``fakeregfile_32x46`` and ``fakeregfile_64x64``). Their layouts must be
merged at the top.

IR drop
-------

The macros have no power model of their own beyond the Liberty internal
power of their typical view. Sign-off charges each macro that Liberty power
on the workload's activity and adds the specification's estimate to it, 3 mW
for each ``fakeram_256x64`` and 4 mW for each register file at 900 MHz, and
3.34 and 4.45 mW at 1.0 GHz. The figures below are from run release-1.3,
the two levels of base revision 2 on the one layout, and are estimates
until measured macro power views replace them.

.. list-table:: Macro power charged by sign-off on the workload
   :header-rows: 1
   :widths: 24 8 34 34

   * - Shape
     - Count
     - 900 MHz, Liberty and estimate each
     - 1.0 GHz, Liberty and estimate each
   * - ``fakeram_256x64``
     - 8
     - 2.56 to 2.62 mW and 3 mW
     - 2.83 to 2.90 mW and 3.34 mW
   * - ``fakeregfile_32x46``
     - 4
     - 4.98 mW and 4 mW
     - 5.52 mW and 4.45 mW
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``
     - 2
     - 4.98 mW and 4 mW
     - 5.52 mW and 4.45 mW
   * - all macros
     - 14
     - 50.6 and 48 mW, 98.6 mW in all
     - 56.0 and 53.4 mW, 109.5 mW in all

The standard cells add 8.4 mW at 900 MHz and 9.4 mW at 1.0 GHz, so the
block draws 107.0 mW and 118.8 mW, of which the macros are about 92%.

The drop is conservative by the Liberty share, since the estimate is meant to
be the whole macro power and sign-off counts both.

The supply enters at 24 feed points a rail on the M9 straps, on a 30 um
array starting 15 um from the core's lower-left corner, as
``signoff/l1pf_feeds.toml`` lists them. With those points sign-off's static
analysis at SS (0.63 V, 100 C) gave the drops below, worst at the supply pins
of tag way 1 near (28.6, 25.8) um on VDD and (28.6, 25.1) um on VSS.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - 900 MHz
     - Left to the shader core's grid
     - 1.0 GHz
     - Left to the shader core's grid
   * - VDD
     - 10.0 mV, 1.59%
     - 1.41% (8.9 mV)
     - 11.1 mV, 1.77%
     - 1.23% (7.8 mV)
   * - VSS
     - 11.6 mV, 1.83%
     - 1.17% (7.3 mV)
     - 12.8 mV, 2.04%
     - 0.96% (6.1 mV)

The limit is 3% (18.9 mV) for the block and the shader core's grid
together, since their drops add. At 1.0 GHz the shader core's grid carries
1000/900 of its current and drops about 4.7 mV, so the 1.0 GHz level holds
the block to 2.25% (14.2 mV). The grid share left in the table is 3% less
the block's drop on the worse rail of each grade.


Wide-memory layout
------------------

``make handoff VARIANT=w256`` builds the same set of views for the
wide-memory layout in ``build/w256/handoff/``: GDS, abstract, logical and
physical netlists, a timing model and parasitics for each of SS, TT and FF,
the spare list, the scan chain definitions, and the constraints of the
900 MHz level ``l1pf_w256`` (``l1pf_w256_func.sdc`` and
``l1pf_w256_shift.sdc``). The models and the constraints are written as for
the base, one corner a session and without the input drivers, and the same
hand-off check, scan view check and corner order apply. The abstract is
compared with the base's own, not with release 1.1's: outline, signal pins
and supply pins must be equal, and obstructions are reported.

In run w256-1 the check passed on 1,398 pins and 2,691 arcs a model (2,575
from ``core_clk``, 116 from ``apb_clk``), the nine chains of 8,144 flops
traced in the netlist, and the abstract equalled the base's in outline,
every pin and the supply pins, with equal obstructions. The GDS holds the
two ``fakeram7_256x256`` as empty cells, like the base's macros.

The drop at SS on the workload, 107.1 mW of which 98.8 mW are macros
(estimate), is 11.0 mV (1.74%) on VDD and 12.0 mV (1.90%) on VSS, worst at
the tag macros, against the 2.34% that the level holds for the block.

Compact layout
--------------

``make handoff VARIANT=compact`` builds the same set of views for the compact
layout in ``build/compact/handoff/``, with the constraints of both its
levels: ``l1pf_compact_func.sdc`` and ``l1pf_compact_shift.sdc`` at
900 MHz, ``l1pf_compact_1ghz_func.sdc`` and ``l1pf_compact_1ghz_shift.sdc``
at 1.0 GHz. The timing models are written one corner a session, as for the
base. The models, the constraints, the hand-off check, the scan view check
and the corner order are as for the base. Revision 2's abstract is compared
with release 1.5's compact abstract, which ``make signoff`` builds from
0ca29e1 in a clone and checks against that release's digests, and its feed
point file with release 1.5's (``make VARIANT=compact handoff``); the
comparison fails on one pin moved a track
(``make VARIANT=compact handoff-compare-moved-fails``). On revision 2's
layout the check passed on 1,398 pins and 2,691 arcs a model (2,575 from
``core_clk``, 116 from ``apb_clk``), the nine chains were traced in the
netlist, and the abstract equalled release 1.5's in outline, every pin and
the supply pins, with equal obstructions.
