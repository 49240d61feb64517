Metal revision 1
================

Metal revision 1 is the first metal-only change on base revision 1 (record
base-1.2). It holds the scan outputs at 0 outside shift, makes the quiet
period after a core reset 1,152 cycles and sets the metal revision to 1. The
RTL and model changes are the patch ``eco/metal1.patch``, which ``make
eco-source`` applies to a copy, and ``make eco-synth`` synthesizes the copy
into the reference netlist. ``make eco`` applies ``eco/metal1.connections``
to the base's routed database, routes the changed nets with every other net
held as special wiring, splices them into the base's DEF and writes the
final views into ``build/eco1/pnr``. It took 76 s on four threads in the release run, 5.4 s of it routing.

The patch and the list
----------------------

The patch changes the quiet period's end from bit 10 of the 11-bit count to
bits 10 and 7 together, and ``METAL_REVISION`` from 0 to 1. The model's
constants follow (1,152 cycles, REVISION 0x0000_0101). The RTL still drives
``scan_out`` to 0, and the change's sign-off configurations list only
``scan_in`` as inserted, so equivalence and the RTL check compare the scan
outputs with 0 in functional mode.

``scripts/plan_metal1.py`` writes the list from the base's routed netlist and
DEF. Each scan output takes the free spare AND2, or AO22 with its second
product left tied low, of the two rows nearest the south edge that lengthens
the path from its chain tail to its output buffer least, and the nearest net
that carries ``scan_en`` true. The quiet period's part was worked out on the
synthesized netlist: the count's flops have only inverted outputs, so the new
quiet flag is the OR of the inverted bits 10 and 7 and its complement their
NOR. The gates of count bits 0 to 9 and of the candidate handshake move to
the new nets. Bit 10's own gate and the scan link from bit 10 keep the count
bit, because bit 10's next state is the same with either end.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 26 12 18 44

   * - Instance
     - Function
     - Place (um)
     - Now
   * - ``spare_x0_y1_ao22``
     - AO22 as AND2
     - 13.932, 32.400
     - chain 3's tail ``_03179_`` and ``scan_en`` on ``net4579``, out on ``eco_scan_out_3``
   * - ``spare_x1_y0_and2``
     - AND2
     - 34.614, 11.880
     - chain 7's tail ``net3902`` and ``scan_en`` on ``net4576``, out on ``eco_scan_out_7``
   * - ``spare_x1_y0_ao22``
     - AO22 as AND2
     - 35.478, 12.150
     - chain 6's tail ``net3901`` and ``scan_en`` on ``net4576``, out on ``eco_scan_out_6``
   * - ``spare_x2_y0_ao22``
     - AO22 as AND2
     - 54.270, 12.150
     - chain 2's tail ``_00622_`` and ``scan_en`` on ``net4592``, out on ``eco_scan_out_2``
   * - ``spare_x2_y1_and2``
     - AND2
     - 55.458, 35.370
     - chain 5's tail ``net3893`` and ``scan_en`` on ``net4571``, out on ``eco_scan_out_5``
   * - ``spare_x3_y0_and2``
     - AND2
     - 73.548, 11.880
     - chain 1's tail ``net3895`` and ``scan_en`` on ``net4766``, out on ``eco_scan_out_1``
   * - ``spare_x3_y0_ao22``
     - AO22 as AND2
     - 74.412, 12.150
     - chain 4's tail ``net3900`` and ``scan_en`` on ``net4770``, out on ``eco_scan_out_4``
   * - ``spare_x3_y3_nor2_0``
     - NOR2
     - 65.826, 72.360
     - ``_06234_`` nor ``_06231_``, out on ``eco_quiet_n``
   * - ``spare_x3_y3_or2``
     - OR2
     - 66.042, 72.630
     - ``_06234_`` or ``_06231_``, out on ``eco_quiet``
   * - ``spare_x4_y0_and2``
     - AND2
     - 94.554, 11.880
     - chain 8's tail ``net3894`` and ``scan_en`` on ``net4778``, out on ``eco_scan_out_8``
   * - ``spare_x4_y0_ao22``
     - AO22 as AND2
     - 95.418, 12.150
     - chain 0's tail ``net3892`` and ``scan_en`` on ``net4778``, out on ``eco_scan_out_0``

The pins of the logic that moved are the nine output buffers' inputs
(``output3530`` to ``output3538``, from the chain tails to the new nets
``eco_scan_out_0`` to ``eco_scan_out_8``), four pins from ``_06234_`` to
``eco_quiet``, five from ``_11651_`` to ``eco_quiet_n``, and the two tie pins
of bit 0. The TIELO of bit 0 takes the TIEHI's empty net ``_35058_``, so
that no cell is left without a connection. The spare gates used lose dont_touch; their tie nets,
the other spares and the revision ties keep it.

Nets and masks
--------------

``make eco`` compared the result with the base: COMPONENTS (331,437 with
fill), PINS, BLOCKAGES, SPECIALNETS, VIAS and every other net are identical,
and 43 nets differ: 11 new and 32 whose pins changed. The GDS holds the
same cell instances, and its shapes differ on these layers only:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Shapes taken off
     - Shapes put on
   * - M1
     - 137
     - 105
   * - V1
     - 137
     - 105
   * - M2
     - 653
     - 567
   * - V2
     - 250
     - 268
   * - M3
     - 612
     - 952
   * - V3
     - 86
     - 296
   * - M4
     - 255
     - 1,003
   * - V4
     - 60
     - 290
   * - M5
     - 175
     - 608
   * - V5
     - 30
     - 46
   * - M6
     - 74
     - 86
   * - V6
     - 18
     - 10
   * - M7
     - 27
     - 15

These are the masks that metal revision 1 cuts: M1 to M7 and V1 to V6. V7,
M8, V8 and M9 are unchanged. The nets routed again, with their metal before
and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Before (um)
     - After (um)
   * - ``_00622_``
     - 114.74
     - 85.77
   * - ``_03179_``
     - 62.89
     - 22.59
   * - ``_06231_``
     - 3.83
     - 11.67
   * - ``_06234_``
     - 5.69
     - 5.54
   * - ``_11651_``
     - 58.73
     - 1.28
   * - ``_35058_``
     - 0.00
     - 0.00
   * - ``eco_quiet``
     - 0.00
     - 6.98
   * - ``eco_quiet_n``
     - 0.00
     - 60.70
   * - ``eco_scan_out_0``
     - 0.00
     - 75.88
   * - ``eco_scan_out_1``
     - 0.00
     - 52.27
   * - ``eco_scan_out_2``
     - 0.00
     - 31.68
   * - ``eco_scan_out_3``
     - 0.00
     - 40.62
   * - ``eco_scan_out_4``
     - 0.00
     - 51.42
   * - ``eco_scan_out_5``
     - 0.00
     - 56.91
   * - ``eco_scan_out_6``
     - 0.00
     - 10.96
   * - ``eco_scan_out_7``
     - 0.00
     - 11.40
   * - ``eco_scan_out_8``
     - 0.00
     - 70.83
   * - ``net3892``
     - 94.56
     - 20.38
   * - ``net3893``
     - 105.92
     - 52.59
   * - ``net3894``
     - 97.40
     - 28.35
   * - ``net3895``
     - 110.42
     - 78.98
   * - ``net3900``
     - 74.15
     - 44.59
   * - ``net3901``
     - 100.79
     - 90.75
   * - ``net3902``
     - 103.74
     - 93.89
   * - ``net4571``
     - 78.64
     - 83.53
   * - ``net4576``
     - 28.42
     - 31.30
   * - ``net4579``
     - 42.87
     - 43.04
   * - ``net4592``
     - 33.77
     - 39.97
   * - ``net4766``
     - 77.49
     - 77.56
   * - ``net4770``
     - 33.15
     - 36.69
   * - ``net4778``
     - 30.14
     - 34.65
   * - ``spare_x0_y1_low_1``
     - 4.24
     - 4.69
   * - ``spare_x1_y0_low_0``
     - 3.31
     - 3.82
   * - ``spare_x1_y0_low_1``
     - 4.19
     - 4.54
   * - ``spare_x2_y0_low_1``
     - 4.19
     - 4.54
   * - ``spare_x2_y1_low_0``
     - 3.31
     - 3.70
   * - ``spare_x3_y0_low_0``
     - 3.35
     - 3.94
   * - ``spare_x3_y0_low_1``
     - 4.14
     - 4.29
   * - ``spare_x3_y3_low_0``
     - 3.29
     - 4.02
   * - ``spare_x3_y3_low_1``
     - 4.19
     - 4.83
   * - ``spare_x4_y0_low_0``
     - 3.31
     - 3.37
   * - ``spare_x4_y0_low_1``
     - 4.19
     - 4.59
   * - ``u_apb_regs.metal_revision\[0\]``
     - 0.50
     - 0.51

The TIEHI's empty net ``_35058_`` carries no wire before or after, so
sign-off counts 42 nets routed again.

What failed first
-----------------

The first list took ``scan_en`` for chains 0 and 8 from the nearest net of
the enable's buffer tree, ``net4765``, which carries it inverted. Three checks
failed on it, each on those two chains::

    scan shift:   FAULT chain 0: AND2x2_ASAP7_75t_R spare_x4_y0_and2 at scan_out[0] takes scan_en inverted on pin B
                  FAULT chain 8: AO22x1_ASAP7_75t_R spare_x4_y0_ao22 at scan_out[8] takes scan_en inverted on pin A2
                  chain 0 FAIL: 1513 of 2018 bits wrong, first bit 0 came out 0 for 1
                  flush FAILED on chain 0, 8
    reset check:  X  353.7 ns  apb reset alone: scan_out[8] is x after its reset acted
                  reset check FAILED: outputs unknown after reset in build/eco1/pnr/final.v
    equivalence:  fail outputs: 2 of 600 outputs differ from the synthesised netlist: scan_out[0], scan_out[8]

The list's writer now follows the tree's inversions and takes only a net
that carries ``scan_en`` true, and all three pass. That list was made on a
base whose tree stage was changed afterwards (record base-1.2), and the
current one was written again on the final base.

The first whole sign-off of ``l1pf_eco1`` in run release-1.2 (commit
a78e82a) then failed two checks that the base passes::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 1 of 10 exceptions match no path in any mode: set_false_path at constraints/func.sdc:34
    FAIL  goals        14 of 15 items passed
            fail cells_removed: 1 (at most 0)

The false path to the scan outputs, which the base needs because its scan
outputs are functional flops, matches nothing once the outputs are gated
with ``scan_en`` and the functional mode holds ``scan_en`` at 0. Metal
revision 1's configurations now read ``constraints/metal_func.sdc``, the
functional constraints without that line; the base's stay as they are. The
list had left bit 0's TIELO with no connection at all, and the frozen check
counted it as removed although it stays in place in the DEF. The TIELO now
takes the TIEHI's empty net ``_35058_``, which kept the TIEHI connected in
the base, and the frozen check gives 0 cells removed
(``signoff run --only frozen,goals,structure,equiv`` on the corrected
layout).

Sign-off
--------

Both levels of metal revision 1 passed their whole sign-off in run
release-1.2, on the patched RTL, the reference netlist and the change's
layout::

    SIGNOFF PASS l1pf_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check of each, against the base's routed DEF, and the change's
goals::

    PASS  frozen       10 of 10 items passed
        base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
        ports 0 changes, clock_tree 0 changes, layer/M8 0 changes, layer/M9 0 changes,
        layer/V7 0 changes, layer/V8 0 changes
    PASS  goals        15 of 15 items passed
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0),
        nets_rerouted 42 (at most 43)

Equivalence proved the change's netlist equal to the reference netlist with
``scan_en`` at 0, scan outputs included, and the RTL check proved it against
the patched RTL. The bench passed its 12 runs on the patched RTL, the
reference netlist and the change's netlist (REVISION 0x0000_0101, stale fills
up to the last of 1,152 quiet cycles), with mutants at 93.3% and 100% and
line and branch coverage at 99.8% and 99.1%. The project's scan shift check
traced each chain through its AND and flushed all nine, and the reset
X-check found every control and scan output known after reset on the
reference netlist and the change's netlist.

.. list-table:: Base and metal revision 1, run release-1.2
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - Metal revision 1
   * - setup WNS at SS, 900 MHz and 1.0 GHz
     - +144.1 and +33.1 ps
     - +144.1 and +33.1 ps
   * - hold at SS, TT and FF (both grades)
     - +16.3, +13.8, +7.8 ps
     - +16.6, +13.8, +7.8 ps
   * - IR drop at SS, 900 MHz, VDD and VSS
     - 1.59%, 1.83% at tag way 1
     - 1.59%, 1.83% at tag way 1
   * - IR drop at SS, 1.0 GHz, VDD and VSS
     - 1.77%, 2.04% at tag way 1
     - 1.77%, 2.04% at tag way 1
   * - power on the workload at SS, 900 MHz and 1.0 GHz
     - 107.2 and 118.9 mW
     - 107.1 and 119.0 mW
   * - wire length of signal nets
     - 280,562 um
     - 280,612 um
   * - judged DRC markers, stock markers
     - 0, 100,160
     - 0, 100,173

The worst setup path is the same counter chain at both, and the worst hold
paths the same scan shift links. The clock tree is unchanged (the frozen
check), and the macros' clock leads move by at most 2.8 ps at SS and 2.1 ps at FF:
the launching registers of a macro are found through the logic, which the
change rewires, and the rerouted nets change the coupling on their
neighbours:

.. list-table:: Lead of each macro's clock over its launching registers, ps, on sign-off's extraction
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Macro
     - Base, SS
     - Metal revision 1, SS
     - Base, FF
     - Metal revision 1, FF
   * - data 0
     - 59.7
     - 59.9
     - 26.9
     - 27.0
   * - data 1
     - 37.9
     - 38.2
     - 13.3
     - 13.4
   * - data 2
     - 50.1
     - 50.4
     - 20.8
     - 20.9
   * - data 3
     - 20.4
     - 20.6
     - 5.4
     - 5.5
   * - data 4
     - 38.8
     - 39.1
     - 14.8
     - 14.9
   * - data 5
     - 40.9
     - 41.2
     - 16.1
     - 16.2
   * - data 6
     - 18.4
     - 18.7
     - 7.4
     - 7.5
   * - data 7
     - 30.6
     - 30.1
     - 14.9
     - 14.8
   * - inter-warp table
     - 26.6
     - 26.6
     - 22.0
     - 22.0
   * - tag way 0
     - 21.6
     - 21.8
     - 12.2
     - 12.2
   * - tag way 1
     - 31.1
     - 28.3
     - 17.0
     - 14.9
   * - tag way 2
     - 39.7
     - 39.9
     - 22.3
     - 22.4
   * - tag way 3
     - 23.5
     - 23.7
     - 14.3
     - 14.4
   * - per-warp table
     - 19.8
     - 19.8
     - 12.4
     - 12.4

