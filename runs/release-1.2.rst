Release 1.2
===========

Release 1.2 is commit 3e3e937. It holds the base of release 1.2 (base
revision 1: spare cells, the REVISION register and its tie pairs, record
base-1.2) and the first metal-only change on it (metal revision 1, record
metal-1), each signed off at both grades. The shipped layout is metal
revision 1. Commits after 3e3e937 change documents and records only.

The run
-------

``make signoff SIGNOFF_FLAGS=--record`` was started in a fresh clone of
commit a78e82a with an empty build folder. It built the base layout to GDS
with its ECO stage and signed off both base levels, made metal revision 1 on
the base's routed database and began the sign-off of its levels, which
failed two checks at ``l1pf_eco1`` (record metal-1)::

    SIGNOFF PASS l1pf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL l1pf_eco1 (not signed off): 26 passed; failed: exceptions, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The second level's run was stopped. Commit 3e3e937 corrected metal revision 1
(bit 0's TIELO keeps a net, and the functional constraints of metal revision
1 leave out the false path to the scan outputs). It changed none of the
base's inputs: the RTL, the constraints of the base's modes, the layout
stages and the base's sign-off configurations are those of a78e82a. The
clone was brought to 3e3e937, and the rest of ``make signoff`` was run there
step by step, as its recipe gives them: ``make eco eco-synth
connection-nets``, the whole sign-off of both levels of metal revision 1 with
``--record``, and the project's own checks and the hand-off views. A whole
``make signoff`` of 3e3e937 from an empty build folder, which would also run
the two base levels again, did not fit in the session and was not run. The
base's figures and layout are those of the first part of the run, and
``make eco`` compared the change against that base. The verdicts::

    SIGNOFF PASS l1pf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record          (a78e82a)
    SIGNOFF PASS l1pf_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record     (a78e82a)
    SIGNOFF PASS l1pf_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record             (3e3e937)
    SIGNOFF PASS l1pf_1ghz_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record        (3e3e937)

Synthesis, the base layout and the two base levels took 57 minutes. At
3e3e937, ``make eco eco-synth connection-nets`` took 102 s, the two levels of
metal revision 1 20.4 and 21.2 minutes, and the project's checks with the
hand-off views 3.5 minutes. The change's DEF was byte-identical to the one
built in the working tree, and so was the base's.

``--record`` wrote the figures of the four levels into the clone's
``runs/signoff.csv``, which is committed with this record, so the record
check had nothing to compare in these runs. The lock check had nothing to
compare in the clone's folder. The project's checks that followed all
passed::

    release check passed: no fakeram_256x128 in platform build/platform/asap7, build/synth/l1pf.v, ...
    all floorplan and scan checks passed
    SLVT     1566   3.6%
    utilization after routing: 58.97% of the core (6401 um2 of cells and taps, 6541 um2 of macros, ...)
    hold cells: 4692 of 43421 cells (HB1xp67_ASAP7_75t_R 3281, HB2xp67_ASAP7_75t_R 694, ...)
    spares: every recorded cell in place in build/pnr/final.def      (and each stage from the spare stage on)
    revision: every bit read and every pair in place in build/pnr/final.v and build/pnr/final.def
    scan shift passed: 9 chains traced and flushed
    reset check passed: rtl, build/synth/l1pf.v
    compare_traces: all 20901 cycles are identical
    flow checks: every planted fault stopped its check
    revision: every bit read and every pair in place in build/eco1/pnr/final.v and build/eco1/pnr/final.def
    trace passed: 9 chains match build/dft/eco1_scan/scan_chains.txt, each scan output gated with scan_en
    scan shift passed: 9 chains traced and flushed
    reset check passed: rtl, build/eco1/synth/l1pf.v, build/eco1/pnr/final.v
    handoff check: passed, 0 faults
    lef compare: passed, 0 differences

Then ``signoff run signoff/l1pf_eco1.toml --release`` and ``signoff run
signoff/l1pf_1ghz_eco1.toml --release`` ran on that build, one after the
other, with nothing open in ``signoff/pending``, and the record check held
both levels to the figures just recorded. A first attempt stopped in the
middle of the first level when the machine's disk filled; old build folders
of earlier sessions were removed and both runs were started again::

    l1pf_eco1 --release, 21 minutes 2 seconds, exit status 0:
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

    l1pf_1ghz_eco1 --release, 22 minutes 14 seconds, exit status 0:
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_1ghz_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base, both levels
     - ``l1pf_eco1``, 900 MHz
     - ``l1pf_1ghz_eco1``, 1.0 GHz
   * - setup slack at SS, functional mode
     - +144.1 and +33.1 ps, TNS 0
     - +144.1 ps, TNS 0
     - +33.1 ps, TNS 0
   * - hold slack at SS, TT and FF
     - +16.3, +13.8, +7.8 ps
     - +16.6, +13.8, +7.8 ps
     - the same
   * - IR drop at SS, VDD and VSS (estimate)
     - 1.59% and 1.83%; 1.77% and 2.04%
     - 1.59% and 1.83% (limit 3%)
     - 1.77% and 2.04% (limit 2.25%)
   * - power on the workload (macros estimated)
     - 107.2 and 118.9 mW
     - 107.1 mW
     - 119.0 mW
   * - logic cells after synthesis, placed cells, utilization
     - 34,469, 43,421, 59.0%
     - 34,405 (reference netlist), 43,421, 59.0%
     - the same
   * - spare cells, SLVT share, hold cells
     - 690 (1.59%), 3.6%, 4,692
     - 690 (11 used), 3.6%, 4,692
     - the same
   * - cells added, removed, resized, moved; nets routed again
     - -
     - 0, 0, 0, 0; 42 (at most 43)
     - the same
   * - die, pins and supply pins
     - 187.92 x 125.28 um
     - equal to release 1.1's abstract
     - the same
   * - router markers, judged DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - train_rate, line_rate, drain_rate, fill_rate, request_rate
     - 1.00, 0.51, 0.50, 0.50, 1.00
     - the same
     - the same
   * - probe_to_data_cycles
     - 5
     - 5
     - 5
   * - mutants caught, all and control; line and branch coverage
     - 96.7% and 100%; 99.8% and 99.1%
     - 93.3% and 100%; 99.8% and 99.1% (patched RTL)
     - the same

The IR drop, the power and the paths through the macros rest on the
typical-only macro views and the specification's macro power estimates, and
are estimates.

Earlier releases
----------------

Release 1.1 stays buildable from its commit cc5614f. ``make release-1.1-lef``
(run by ``make handoff``) clones this repository into ``build/rel11/source``,
checks out cc5614f and runs its ``make route`` and its abstract target with
the clone's own empty build folder; in this run its abstract was the
reference of the comparison, with 0 differences. Release 1.1's own ``make
signoff`` is run the same way, in a clone checked out at cc5614f, and
release 1.0's at 468a745 (``make release-1.0-lef`` builds its abstract).
