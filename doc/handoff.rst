l1pf hand-off views
===================

l1pf is handed to the shader core as a hard block of 187.92 by 125.28 um. It
has 1,398 signal port bits, supply pins on M9 and 14 SRAM macros inside.
``make handoff`` writes its views into ``build/handoff`` from the routed
database ``build/pnr/final.odb`` and then checks them against each other. It
does not route. The routed files (``final.odb``, ``final.def``, ``final.v``
and ``final.gds``) are first copied into ``build/handoff/work``, and every view
is made from that copy. The copy is refused if a file changes while it is
read, or if the four files are not from one run of the final stage. Only the
views that depend on changed files are made again.

Every figure in this document comes from run handoff-1 unless another run is
named. That run was ``make handoff`` with the scripts described here, on the
routed database whose ``final.odb`` has the SHA-256 ``eb0aba7dc128...``. It
took 29 s of wall time with four threads per router session, and a second
``make handoff`` with nothing changed took 2 s.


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
     - Constraints of the functional and shift modes as the router writes
       them after the clock tree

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
outside M1 to M8 (every signal pin is on M4 to M7). The supply pins stay as the power grid leaves them, 33
VDD and 34 VSS straps on M9, 1.6 um wide.

.. list-table:: Signal pins of the abstract
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Pins
   * - M4
     - 424
   * - M5
     - 379
   * - M6
     - 310
   * - M7
     - 285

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

Paths through the macros use their typical view at every corner, so the
models are estimates there until measured macro views replace it.


Parasitics
----------

``extract_parasitics`` runs with the platform's ``rcx_patterns.rules`` in each
corner's session. ASAP7 has one set of extraction rules, which serves all
three corners. Each file holds 46,229 nets. The three files give every net the
same total capacitance. Compared with SS, 12 nets at TT and 13 at FF are
divided into nodes differently.


Constraints
-----------

``l1pf_func.sdc`` and ``l1pf_shift.sdc`` are written by ``write_sdc`` from the
committed ``func.sdc`` and ``shift.sdc``. The session loads the SS and FF
libraries, as the flow's stages after the clock tree do, and reads the SS
parasitics. The written files give the clocks as propagated and the port
delays against a register's clock pin. They keep ``set_driving_cell``, which
names the library ``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``, so a session that
reads them must load that library.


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

In run handoff-1 it passed with no fault. ``make handoff-check-fails`` runs it
on the small views in ``tests/cases/handoff``, which hold four planted faults.
The target passes only if the check fails and reports each of them.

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
   * - ``l1pf.lef``
     - the size is 187.92 by 125.01 um, the die 187.92 by 125.28 um


Notes for integration
---------------------

Memory release
  The data array uses eight ``fakeram_256x64`` in place of the four
  ``fakeram_256x128`` that the memory release withdrew, with the same address
  and the same latency (specification, Memory release). ``make
  withdrawn-compare`` on commit 132adfe ran the sustained workload on the
  eight-macro array and on a behavioural model of the withdrawn four-macro
  array, and the block's outputs were identical in all 19,022 cycles.

Macro layouts
  The platform has no layout for the macros, so ``l1pf.gds`` holds the 14
  macro instances as empty cells (``fakeram_256x64``, ``fakeregfile_128x64``,
  ``fakeregfile_32x46`` and ``fakeregfile_64x64``). Their layouts must be
  merged at the top.

IR drop
  The macros have no power model. Sign-off's IR-drop figures therefore rest
  on estimated macro power, 3 mW for each ``fakeram_256x64`` and 4 mW for each
  register file, 48 mW for the 14 macros (specification, Power grid). They
  remain estimates until measured power views replace these figures.
