Stream count from the first synthesis
=====================================

The number of streams (``NUM_STREAMS``) was to be set within 12 to 24, to the
value whose synthesized cell count is nearest 50,000. The count is the
sign-off figure ``logic_cells``, which leaves buffers and tie cells aside.
Each value was synthesized from the same RTL and constraints, with the
parameter given on the synthesis command line (``make synth NUM_STREAMS=N``),
and counted by ``signoff run --only size`` on that netlist. The runs were made
on 2026-12-25 at the slow corner, with the functional constraints.

========= =========== ============= ========= ==========
Streams   logic cells  all cells    registers SLVT cells
========= =========== ============= ========= ==========
16        30,953      30,964        7,451     234 (0.8%)
20        33,265      33,276        7,807     263 (0.8%)
24        35,538      35,549        8,163     356 (1.0%)
========= =========== ============= ========= ==========

Each stream adds about 570 cells, of which 89 are registers. The count rises
with the stream count, and even 24 streams stay 14,500 cells short of 50,000,
so no value in the range needs a further run. The choice is 24 streams. The
planned unit estimates added to about 47,000 cells at 16 streams, against the
30,953 synthesized.

From the sign-off report at 24 streams::

    PASS  size         2 of 2 items passed, 23 s
    figures: synth_cells=35549 logic_cells=35538 registers=8163

Every trial met the 1.111 ns clock by the synthesis estimate. Scan, the
clock tree and hold repair are not included. The top's default was then set
to 24.

Equivalence
-----------

The 16-stream netlist was proved equal to the RTL, with ``scan_en`` held at 0
and the scan outputs left out (``make equivalence EQ_NETLIST=build/synth/l1pf.v``,
7 s), and so was the gate netlist of its first detailed placement (8 s). Two
earlier runs, on RTL in which the intake's ``scan_en`` input was left open,
ended without an answer, one after 3 minutes and one, with the resets named,
after 39 minutes. The open input read as unknown in the reference and as 0 in
the netlist, at the test enable of the intake's two clock gates. Connecting
it at the top settled the check.
