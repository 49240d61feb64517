Second whole sign-off run
=========================

The routed layout with the macro grids (commit 397bd12, RTL frozen at 24
streams, outline fixed at 187.92 x 125.28 um) went through every check in
both modes and at SS, TT and FF, with --record. Every check passed but one::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row l1pf:record: remove the row
    SIGNOFF FAIL l1pf (not signed off): 28 passed; failed: record

The record check failed only because its pending row had nothing left to
hold once the run had written runs/signoff.csv. The row was removed and the
figures committed.

============================== =================
Figure                         Value
============================== =================
setup slack, SS                +71.7 ps
hold slack, SS / TT / FF       +11.7 / +6.9 / +1.2 ps
clock latency, skew            253 ps, 49 ps
clock slew at TT               26.4 ps (limit 60)
port skew                      36.7 ps
IR drop, VDD / VSS             2.30% / 2.34% (limit 3%)
power on the workload          107.3 mW, 98.6 mW of it macros
placed cells                   44,251
utilization                    59.1%
signal wire                    290.3 mm
router markers, DRC            0, 0
============================== =================

Macro timing and power rest on typical-only views and on the
specification's macro power estimates, which sign-off adds to the macros'
Liberty power, so those figures are estimates. Hold at FF is thin on the
scan-input path into the in-flight entries.
