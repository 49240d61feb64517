Base of release 1.2
===================

The base is release 1.1's design and flow with three additions in the base
layers: spare cell groups, the REVISION register with its metal revision
tie pairs, and the flow fixes of findings H4 and H5. It is closed at both
grades on one build, and its RTL and scripts stay as they are from here on,
so that ``make`` rebuilds its database for later metal changes. The figures
below come from run release-1.2 (``make signoff`` in a fresh clone of
a78e82a, record release-1.2), which signed off both base levels::

    SIGNOFF PASS l1pf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What changed
------------

Spare cells. A stage after global placement puts 46 groups on a 20.16 um grid,
each with 15 spare cells and two TIELO cells, and fixes them before detailed
placement (specification, Spare cells). The gates took RVT, the flavour that
the placed logic used most at insertion (19,733 RVT, 5,623 LVT and 2,653 SLVT
cells). The spare check held every spare to its record after each stage from
the spare stage to the final one, and the ECO stage changed no cell.

REVISION. The register reads 0x0000_0100 in the base. Its eight metal bits come
from ``l1pf_metal_tie``, and synthesis keeps both tie cells and the bit net of
each (dont_touch). The revision check passed on the synthesized and the final
netlist: each ``apb_prdata[k]`` register reads its bit net, and each pair
stands side by side beside the APB registers. Synthesis gave 34,469 logic cells
against release 1.1's 34,292.

H4 and H5. The route stage reads ``ROUTER_THREADS`` (``detailed route: 8
threads`` in its log), and a run at 4 threads gave the same routed DEF. The
grid stage logs no PDN-0110: the inter-warp table's grid has a 0.6 um halo on
its top edge, so its three M7 straps there end on a whole M8 strap and take
their via.

Macro clocks. The first layout with spares (commit 5db0b2d) met timing at both
grades in sign-off's timing checks (setup +34.1 ps at 1.0 GHz, hold +8.4 ps
at FF) but left data macro 0 only 3.7 ps and data macro 1 only 0.6 ps ahead
of their registers at FF in the tree stage's report, against release 1.1's
3.9 ps for data macro 0. No net among the six nearest of the three levels
above the leaf buffers did better. Offering every macro the nearest nets of a
fourth level took data macro 0 to 19.3 ps, but pulled the macros up to 54 ps
ahead at SS, and the flow's extraction then read setup 22.1 ps and hold 5.3
ps at FF, against 28.4 and 8.7 ps. The tree stage now offers the fourth level
only to a macro that no net of the first three leaves 5 ps ahead at both
corners. That changed data macros 0 and 1, and through the shared nets of
the second round some others:

.. list-table:: Lead of each macro's clock over its launching registers at FF, ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Release 1.1, tree stage
     - Release 1.1, sign-off extraction
     - Base, tree stage
     - Base, sign-off extraction
   * - data 0
     - 3.9
     - 2.5
     - 23.6
     - 26.9
   * - data 1
     - 8.4
     - 11.1
     - 14.9
     - 13.3
   * - data 2
     - 9.7
     - 7.4
     - 16.2
     - 20.8
   * - data 3
     - 18.1
     - 16.9
     - 3.5
     - 5.4
   * - data 4
     - 6.6
     - 5.2
     - 16.2
     - 14.8
   * - data 5
     - 12.4
     - 11.2
     - 17.4
     - 16.1
   * - data 6
     - 20.7
     - 22.4
     - 7.5
     - 7.4
   * - data 7
     - 20.4
     - 19.8
     - 15.2
     - 14.9
   * - tags 0 to 3
     - 14.8, 15.1, 16.5, 19.2
     - 17.0, 16.4, 18.5, 19.7
     - 11.6, 16.8, 24.9, 15.1
     - 12.2, 17.0, 22.3, 14.3
   * - inter-warp table
     - 16.7
     - 17.6
     - 20.9
     - 22.0
   * - per-warp table
     - 20.2
     - 18.0
     - 11.9
     - 12.4

The sign-off extraction columns come from ``make report-macro-clocks`` on
each layout and the parasitics of its 1.0 GHz sign-off run, the tree stage
columns from the tree stage's own report. Every macro is ahead at
SS as well, by 18.4 ps at least in the base.

Before and after
----------------

Release 1.1 from run release-1.1, the base from run release-1.2. Hold is the
functional mode's, which is also the worst of the shift mode.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1
     - Base
   * - setup WNS and TNS at SS, 900 MHz
     - +140.7 ps, 0
     - +144.1 ps, 0
   * - setup WNS and TNS at SS, 1.0 GHz
     - +29.7 ps, 0
     - +33.1 ps, 0
   * - hold at SS, TT and FF (both grades)
     - +21.6, +12.5, +8.5 ps
     - +16.3, +13.8, +7.8 ps
   * - logic cells after synthesis, placed cells
     - 34,292, 42,201
     - 34,469, 43,421
   * - spare cells and their area
     - none
     - 690 and 92 tie cells, 73.1 um2 (77.1 um2 with the ties)
   * - hold cells (``make area-final``)
     - 4,668
     - 4,692
   * - SLVT share (``make vt-final``)
     - 3.4%
     - 3.6%
   * - utilization at the floorplan, after routing
     - 55.5%, 58.4%
     - 55.5%, 59.0%
   * - IR drop at SS, 900 MHz, VDD and VSS
     - 1.59%, 1.83%, both at tag way 1
     - 1.59%, 1.83%, both at tag way 1
   * - IR drop at SS, 1.0 GHz, VDD and VSS
     - 1.77%, 2.04%, both at tag way 1
     - 1.77%, 2.04%, both at tag way 1
   * - power on the workload at SS, 900 MHz and 1.0 GHz
     - 107.0 and 118.8 mW
     - 107.2 and 118.9 mW
   * - router markers, judged DRC markers (stock markers)
     - 0, 0 (98,741)
     - 0, 0 (100,160)

The worst hold paths are scan shift links, as in release 1.1: at FF
``u_data_array.skid_data[290]`` to ``skid_data[296]``'s scan input, at SS
``scan_in[8]`` into the APB configuration chain. Global routing ended with
no overflow before detailed routing (3 tracks on 3 edges in its last pass,
0 in its final report), and the tightest area is 112% at (57.0, 16.0) um,
0.1% of the die.

Five worst setup paths at 1.0 GHz
---------------------------------

Timed on sign-off's slow-corner extraction of the base at 1.0 ns in a router
session like that of ``make report-groups``:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Slack
     - Start
     - End
   * - +33.0 ps
     - ``u_counters.count[3][4]``
     - ``u_counters.count[3][31]``
   * - +36.6 ps
     - ``u_counters.count[8][3]``
     - ``u_counters.count[8][30]``
   * - +38.5 ps
     - ``u_counters.count[8][3]``
     - ``u_counters.count[8][31]``
   * - +39.1 ps
     - ``u_counters.count[7][3]``
     - ``u_counters.count[7][31]``
   * - +39.4 ps
     - ``u_counters.count[7][3]``
     - ``u_counters.count[7][30]``

Sign-off's own worst setup path at 1.0 GHz is the first of these, +33.1 ps.

All five are the 32-bit event counters' increments, the carry of bits 3 or 4
into bits 30 and 31: a chain of 17 OR2, OR3 and OR4 cells, mostly RVT, with
814 ps of logic, and the clock reaching the launching flop 39 ps later than
the capturing one. In release 1.1 the per-warp trainer's forwarding loop was
the worst path (+29.7 ps). It now has +97.9 ps, and the stream engine's
event into the lines-ahead counts +44.4 ps. The counters have room left at
both grades, and their chains could be flattened if a later job needs the
time.

What was not checked
--------------------

The IR drop and power rest on the typical-only macro views and the macro power
estimates, and are estimates. DRC ran on the windows that sign-off samples.
