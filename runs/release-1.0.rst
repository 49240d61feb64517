Release 1.0
===========

Release 1.0 is commit 468a745. ``make signoff`` was run in a fresh clone of
it with an empty build folder: synthesis, the layout to GDS, the whole
sign-off run, the project's own checks and the hand-off views. It took 15
minutes 34 seconds and ended with exit status 0::

    SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks that followed all passed::

    release check passed: no fakeram_256x128 in platform build/platform/asap7, build/synth/l1pf.v, ...
    all floorplan and scan checks passed
    SLVT      687   1.6%
    scan shift passed: 9 chains traced and flushed
    reset check passed: rtl, build/synth/l1pf.v
    compare_traces: all 20901 cycles are identical
    flow checks: every planted fault stopped its check
    handoff check: passed, 0 faults

Then ``signoff run signoff/l1pf.toml --release`` ran on that build, with
nothing open in ``signoff/pending``. It took 14 minutes 52 seconds, ended with exit status 0 and gave::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave the same figures.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run release-1.0
   * - setup slack at SS, functional mode
     - +57.0 ps, TNS 0
   * - hold slack at SS, TT and FF
     - +25.4, +15.6 and +8.5 ps
   * - IR drop at SS, VDD and VSS (estimate)
     - 2.29% and 2.34%
   * - power on the workload (macros estimated)
     - 106.9 mW, of which 98.6 mW in the macros
   * - logic cells after synthesis, placed cells, utilization
     - 34,203, 42,546, 58.5% (55.4% at the floorplan after the scan swap)
   * - die
     - 187.92 x 125.28 um, 23,543 um2
   * - router markers, judged DRC markers, LVS
     - 0, 0, pass
   * - train_rate, line_rate, drain_rate, fill_rate, request_rate
     - 1.00, 0.51, 0.50, 0.50, 1.00
   * - probe_to_data_cycles
     - 5
   * - mutants caught, all and control
     - 93.3% (28 of 30) and 100% (20 of 20)
   * - line and branch coverage
     - 99.8% and 99.1%
   * - SLVT share of the routed cells
     - 1.6%
   * - cycles identical with the withdrawn shape
     - 20,901

The figures equal those of run signoff-5, and the routed DEF and netlist of
the clean clone have the same MD5 sums as those of signoff-5's build. The
commits between 87bca92 (signoff-5) and 468a745 change only the testbench's
invalidate run, the documents, the records and the picture script, none of
which the layout reads. The power and mutant figures come from the same
workload and draw as in signoff-5, and the invalidate sweep moved the
control mutants from 19 of 20 to 20 of 20.

Commits after 468a745 add this record and its row in the table of runs,
and change nothing that the build reads.

Open and unchecked
------------------

- Data macro 0 is clocked 2.7 ps behind its launching registers at FF at
  the tree stage (review finding R10 met for 13 of 14 macros).
- Macro power and macro timing rest on typical-only views and the
  specification's estimates.
- The GDS holds the macros as empty cells.
- In the functional mode the scan outputs can stay unknown after reset,
  since the chains end on data flops without reset. They are not control
  outputs, and the reset check does not judge them.
- Two mutants survive: the throttle's issued count saturating at 247 rather
  than 255, which one stream cannot reach in an epoch, and the reset value of
  an invalid stream's count of lines ahead, which allocation overwrites
  before any output can show it.
- The testbench applies the 70-cycle latency bound only to a lookup taken
  with no earlier lookup waiting for beat 0, which is stricter about what
  counts as alone than the interface, so some lookups are held to the
  202-cycle bound instead.
- The random fill beats of the ``reset_both`` run can repeat a beat of a
  live request, which the interface now puts outside the protocol, while
  the latency check stays on there. The run passes.
- fill_rate is set by the L2 at the port, since ``l2_fill_ready`` stays
  high. Its evidence on the design is the lookup of every line afterwards.
