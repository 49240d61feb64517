Base revision 2
===============

Base revision 2 is release 1.2's design and flow with metal revision 1's
function in the RTL, the scan outputs gated in the base layers, the scan
chains stitched again along the clock tree, hold margins set from a
measurement and larger macro clock leads. The final figures come from run
release-1.3, ``make signoff`` of commit 3658704 in a fresh clone with an
empty build folder (record release-1.3), which signed off both levels::

    SIGNOFF PASS l1pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.2's figures come from its release run (record release-1.2) and
from run hold-1.2 on the same build.

What changed
------------

Function. The quiet period after a core reset ends when its counter reaches
1,152 (the package constant), and REVISION reads 0x0000_0200. The model's
constants follow. Synthesis gave 34,387 logic cells against 34,469.

Scan outputs. The scan stage places an AND2x2 (RVT) of each chain tail and
``scan_en`` at its scan output, and after repair each stands next to the
port's output buffer. The functional constraints keep the setup false path
to the scan outputs only where the flow leaves ``scan_en`` open (finding
K1). Sign-off, which holds ``scan_en`` at 0, reads no exception to them, and
its exceptions check passed at both levels. Both levels list only
``scan_in*`` as inserted, so equivalence and the RTL check compare the scan
outputs, which are 0 in functional mode on both sides.

Chain order. The tree stage stitches the chains again before its timing
repair (specification, Clocks and modes). Its log for this run::

    scan order: placement order, 1410 links under 10 ps, 9912 ps short in all, worst -23.8 ps, 18122 um of links
    scan order: tree order, 5 links under 10 ps, 65 ps short in all, worst -16.8 ps, 22500 um of links
    scan order: links within a leaf, between sibling leaves and farther apart: leaf 7752 farther 80 siblings 317

``make scan-order`` holds the routed chains to the walk (at most 2% of links
between leaves that are not siblings, no leaf visited twice in a chain). It
fails on the planted interleaved order in ``tests/cases/scan`` and on the
placement's own record against the final layout (2,385 links between
leaves that are not siblings).

Hold margins. Run hold-1.2 found that the tree and route stages each
repaired to 10 ps on estimates that read within about 2 ps of sign-off at
the 90th percentile, and that 1,556 of the 2,093 scan-link cells padded
links that met hold without them. Base revision 2's first routed layout
(run base-2a) was measured again per endpoint, and each stage now aims at
5 ps plus its 90th-percentile gap:

.. list-table:: Stage hold slack less sign-off's at FF over the ends under 30 ps, ps (run base-2a)
   :header-rows: 1

   * - Stage and parasitics
     - Median
     - 90th percentile
     - Largest
     - Margin set
   * - tree, placement estimates
     - +0.4
     - +1.8
     - +15.1
     - 7
   * - route, global-route estimates
     - +0.3
     - +1.5
     - +13.3
     - 7
   * - ECO, the flow's extraction
     - +0.5
     - +1.4
     - +5.9
     - floor 6, margin 7

The same table on the released layout (run release-1.3) gives 90th
percentiles of +1.2, +2.0 and +1.1 ps. The ECO stage's extraction reads the
functional ends other than scan and macro inputs up to 10.1 ps high there
(90th percentile +8.8 ps), so sign-off, not the flow, decides the last
picoseconds. Sign-off's hold at FF is +7.3 ps at both levels, 2.3 ps above
the 5 ps kept for the shader core.

Attempts at the hold-cell targets
---------------------------------

Each run is the whole layout at 8 router threads, timed by sign-off's slack
check at 1.0 GHz and classed by ``make hold-cells`` on that extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - Scan links and heads
     - Macro inputs
     - Functional (from input ports)
     - Setup at 1.0 GHz, hold at FF
   * - release 1.2
     - snake order, margins 10 ps, leads 20 ps
     - 4,692
     - 2,098
     - 739
     - 1,853 (1,317)
     - +33.1, +7.8
   * - base-2a
     - tree order, margins 7 ps, leads 45 ps at SS and 30 ps at FF
     - 2,499
     - 29
     - 672
     - 1,797 (1,527)
     - +57.5, +8.7
   * - base-2b
     - leads 60 and 40 ps, fourth tree level for a macro more than 5 ps
       short at FF
     - 2,011
     - 25
     - 492
     - 1,494 (1,154)
     - +16.8, +7.3
   * - base-2c
     - leads 75 and 50 ps
     - 2,226
     - 26
     - 73
     - 2,126 (1,558)
     - +17.8, +7.3
   * - release-1.3
     - base-2b's settings, committed (4675b94)
     - 2,011
     - 25
     - 492
     - 1,494 (1,154)
     - +16.8, +7.3

Before the margins and leads changed, the tree order alone (margins 10 ps,
leads 20 ps) gave 2,570 hold cells, and release 1.2's flow on the new RTL
4,651. Run base-2c nearly cleared the macro inputs, but the macro buffers
that it hung on upper tree nets slowed the subtrees below them, the input
port registers were clocked later and 632 more cells padded their inputs, so
base-2b's settings were kept.

The scan-link target (at most 210, a tenth of release 1.2's 2,098) is met
with 25. The total target of 2,000 is missed by 11 after these three
attempts. What limits it is the input ports: 1,154 cells pad paths from
``l2_fill_data``, ``lsu_addr`` and ``l1_probe_addr`` into their first
registers. The limits give these ports a minimum input delay of 0 against
the mean clock arrival, and the hold check compares the early arrival at the
reference register with the late arrival at the capturing register, whose
clock paths share only the root. At FF the north registers are clocked
about 12 ps after the reference by the late derate alone, and with 8 ps of
uncertainty and 5.5 ps of library hold a path of two buffers misses by
about 25 ps. Clocking the input registers of those ports ahead of the mean
(the port skew allows 30 ps) would remove most of them, but moves their
launches into the skid register and the data macros, and was not tried in
this release.

Hold cells by class
-------------------

.. list-table:: Hold cells of the routed netlist by what they pad (``make hold-cells``)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Base revision 2
   * - scan links across leaf buffers
     - 2,093
     - 16
   * - chain heads and tails
     - 5 and 0
     - 9 and 0
   * - macro inputs (data macros, tables, tags)
     - 739 (585, 151, 3)
     - 492 (482, 10, 0)
   * - functional, launched from input ports
     - 1,317
     - 1,154
   * - functional, launched from registers
     - 536
     - 340
   * - scan enable and output ports
     - 2 and 0
     - 0 and 0
   * - total
     - 4,692
     - 2,011

The budget that the classification sets for this base is therefore the 25
scan cells, about 500 on the macro inputs at these leads and about 1,500 on
functional paths, most on the input ports.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (base)
     - Base revision 2
   * - setup WNS and TNS at SS, 900 MHz
     - +144.1 ps, 0
     - +127.8 ps, 0
   * - setup WNS and TNS at SS, 1.0 GHz
     - +33.1 ps, 0
     - +16.8 ps, 0
   * - hold at SS, TT and FF (both grades, both modes)
     - +16.3, +13.8, +7.8 ps
     - +23.8, +13.1, +7.3 ps
   * - logic cells after synthesis, placed cells
     - 34,469, 43,421
     - 34,387, 40,480
   * - hold cells
     - 4,692 (10.8%)
     - 2,011 (5.0%)
   * - standard-cell area (sign-off)
     - 6,307 um2
     - 6,088 um2
   * - nets that carry scan links, routed length
     - 51,618 um
     - 54,948 um
   * - total wire, vias
     - 280,562 um, 413,852
     - 277,566 um, 402,863
   * - utilization at the floorplan, after routing
     - 55.5%, 59.0%
     - 55.5%, 58.0%
   * - SLVT share
     - 3.6%
     - 3.4%
   * - macros ahead of their registers at SS, least and data macro 0
       (``make report-macro-clocks`` on sign-off's extraction)
     - 18.4 ps, 59.7 ps
     - 45.2 ps, 95.0 ps
   * - macros ahead at FF, least and data macro 0
     - 5.4 ps, 26.9 ps
     - 23.3 ps, 52.8 ps
   * - IR drop at SS, 900 MHz, VDD and VSS
     - 1.59%, 1.83%, at tag way 1
     - 1.59%, 1.83%, at tag way 1
   * - IR drop at SS, 1.0 GHz, VDD and VSS
     - 1.77%, 2.04%, at tag way 1
     - 1.77%, 2.04%, at tag way 1
   * - router markers, judged DRC markers (stock markers)
     - 0, 0 (100,160)
     - 0, 0 (100,309)
   * - global route overflow before detailed routing
     - 0
     - 0

The scan-link wire is the routed length of the nets that drive the scan
inputs, summed over all links (``scan_links.tsv`` of ``make hold-cells``).
The links got longer by about 6%, since a walk of the tree crosses between
sibling leaves where the snake order kept to a band, but the nets are those
of the functional outputs and carry no hold cells now.

Power on the workload at SS, from sign-off's instance power (``make
power-groups``), against release 1.2's shipped levels (metal revision 1,
record hold-1.2). The macros' figures rest on the specification's estimates.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - 900 MHz, release 1.2
     - 900 MHz, base revision 2
     - 1.0 GHz, release 1.2
     - 1.0 GHz, base revision 2
   * - clock network
     - 2.116
     - 2.067
     - 2.357
     - 2.304
   * - registers
     - 4.375
     - 4.392
     - 4.866
     - 4.885
   * - hold cells
     - 0.514
     - 0.402
     - 0.579
     - 0.453
   * - other logic
     - 1.508
     - 1.534
     - 1.700
     - 1.729
   * - standard cells
     - 8.513
     - 8.395
     - 9.502
     - 9.371
   * - block, sign-off figure (estimate)
     - 107.087
     - 106.958
     - 118.966
     - 118.821

Both the standard-cell and the block power are below release 1.2's at each
grade. The workload runs 128 cycles longer (the quiet period), which
changes the energy but not the power.

Worst paths
-----------

Five worst hold paths at FF, the same in both modes and both levels (sign-off
at 1.0 GHz):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start
     - End
   * - +7.3 ps
     - ``apb_pwdata[5]``
     - ``u_apb_regs.config_word[18]``
   * - +7.5 ps
     - ``apb_pwdata[4]``
     - ``u_apb_regs.config_word[17]``
   * - +7.6 ps
     - ``apb_pwdata[5]``
     - ``u_apb_regs.config_word[8]``
   * - +7.9 ps
     - ``apb_pwdata[4]``
     - ``u_apb_regs.config_word[9]``
   * - +8.0 ps
     - ``apb_pwdata[0]``
     - ``u_apb_regs.config_word[13]``

All five are APB inputs with 0 ps of minimum input delay into the
configuration registers, the input-port case above on ``apb_clk``, repaired
to the flow's 7 ps margin. No scan link is among them (release 1.2's worst
was the scan link into ``skid_data[296]``).

Five worst setup paths at 1.0 GHz (sign-off at SS):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start
     - End
   * - +16.8 ps
     - ``u_counters.count[10][4]``
     - ``u_counters.count[10][30]``
   * - +17.6 ps
     - ``u_counters.count[3][3]``
     - ``u_counters.count[3][31]``
   * - +17.7 ps
     - ``u_counters.count[10][4]``
     - ``u_counters.count[10][31]``
   * - +17.7 ps
     - ``u_counters.count[3][3]``
     - ``u_counters.count[3][30]``
   * - +18.5 ps
     - ``u_counters.count[10][4]``
     - ``u_counters.count[10][29]``

As in release 1.2, these are the 32-bit event counters' increments: the
carry from bit 3 or 4 into bits 29 to 31 runs through 28 cells, 20 of them
OR2 and OR3 in LVT, for 842 ps of logic, with the launching flop clocked
46 ps after the capturing one less 37 ps of common path credit. The
synthesized chain is longer than release 1.2's (814 ps), which takes about
16 ps of the slack. The counters have room at both grades, and their chains
can be flattened if a later job needs the time.

Layout picture
--------------

``doc/layout.png`` and ``doc/floorplan.png`` are drawn by ``make pictures``
from this layout.

What was not checked
--------------------

The IR drop, the power and the paths through the macros rest on the
typical-only macro views and the macro power estimates, and are estimates.
The classification's slack before repair subtracts each hold cell's delay
from its path rather than timing the layout without it (record hold-1.2).
The input-port lever above was reasoned from the path reports and not run.
