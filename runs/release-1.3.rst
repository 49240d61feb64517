Release 1.3
===========

Release 1.3 is commit 3658704: base revision 2 at metal revision 0
(REVISION 0x0000_0200), signed off at both grades, with a trial metal change
on it that is signed off and not shipped. Commits after 3658704 change
documents and records only.

The run
-------

The commit was cloned into an empty folder, and one uninterrupted ``make
signoff SIGNOFF_FLAGS=--record`` ran there with an empty build folder, at
the default thread counts. It synthesized the RTL, built base revision 2 to
GDS, signed off levels ``l1pf`` and ``l1pf_1ghz``, made the trial metal
change on the routed base, signed off level ``l1pf_metal_trial``, then ran
every check of the project's own, built release 1.1's abstract from its
commit and made the hand-off views. It exited 0 after 4,399 s (73 minutes)::

    SIGNOFF PASS l1pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Wall time of each step
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - synthesis and the base layout to GDS
     - 2.6 minutes
   * - whole sign-off of ``l1pf``
     - 21.8 minutes
   * - whole sign-off of ``l1pf_1ghz``
     - 20.8 minutes
   * - the trial change (``make eco eco-synth connection-nets``)
     - 0.4 minutes
   * - whole sign-off of ``l1pf_metal_trial``
     - 24.1 minutes
   * - the project's checks, release 1.1's layout and the hand-off views
     - 3.6 minutes

The sign-off runs take nine tenths of the time, so the run was not
shortened. Each level's lock check compared the locked limits and testbench
and passed. The project's checks that followed all passed::

    release check passed: no fakeram_256x128 in platform build/platform/asap7, build/synth/l1pf.v, ...
    all floorplan and scan checks passed
    SLVT     1364   3.4%
    utilization after routing: 57.97% of the core (6182 um2 of cells and taps, 6541 um2 of macros, core 21947 um2, fill left out)
    hold cells: 2011 of 40480 cells (HB1xp67_ASAP7_75t_R 1342, HB2xp67_ASAP7_75t_R 404, ...)
    spares: every recorded cell in place in build/pnr/final.def      (and each stage from the spare stage on)
    revision: every bit read and every pair in place in build/pnr/final.v and build/pnr/final.def
    trace passed: 9 chains match build/dft/scan/scan_chains.txt, each scan output gated with scan_en
    scan shift passed: 9 chains traced and flushed
    scan order passed: build/pnr/final.def follows build/pnr/scan_chains.txt, a walk of the clock tree
    reset check passed: rtl, build/synth/l1pf.v, build/pnr/final.v
    compare_traces: all 21261 cycles are identical
    revision: every bit read and every pair in place in build/trial/pnr/final.v and build/trial/pnr/final.def, metal revision 0x01
    scan shift passed: 9 chains traced and flushed
    reset check passed: rtl, build/trial/synth/l1pf.v, build/trial/pnr/final.v
    handoff check: passed, 0 faults
    scan view: 9 chains of build/handoff/l1pf_scan_chains.txt traced in build/handoff/l1pf.v
    lef compare: passed, 0 differences

``--record`` wrote the figures of the three levels into the clone's
``runs/signoff.csv``, which is committed with this record.

Then ``signoff run signoff/l1pf.toml --release`` and ``signoff run
signoff/l1pf_1ghz.toml --release`` ran on that build, one after the other,
with nothing open in ``signoff/pending``. The record check held both levels
to the figures just recorded, and the lock check compared the locked limits
and testbench::

    l1pf --release, 21 minutes 9 seconds, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    l1pf_1ghz --release, 21 minutes 43 seconds, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run, from the clone to the end of the second ``--release``,
took 1 hour 56 minutes.

The trial change
----------------

``make eco`` moved revision bit 0 from its TIELO to its TIEHI and gave the
TIELO the new net ``trial_tie_low_0``. It used no spare cell and changed
the shapes of M1, V1, M2, V2 and M3 only::

    pin u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high/H _34969_ -> u_apb_regs.metal_revision\[0\]
    pin u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low/L u_apb_regs.metal_revision\[0\] -> trial_tie_low_0
    COMPONENTS (334805): identical
    NETS: 41762 in the base, 41762 now, 41760 identical, 3 differ (1 new, 1 gone)
    changed: M1 V1 M2 V2 M3

Sign-off's goals of the trial gave no cell added, removed, resized or moved
and one net routed again, against the three that the list touches. Its
frozen check held the base layers, pins, pin order, outline, ports and
clock tree to the base's routed DEF, and M8, M9, V7 and V8 unchanged. Its
bench ran on the patched copy, which reads REVISION 0x0000_0201, and its
equivalence check proved the layout equal to the patched copy's
synthesized netlist.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``l1pf``, 900 MHz
     - ``l1pf_1ghz``, 1.0 GHz
     - ``l1pf_metal_trial``, 900 MHz
   * - setup slack at SS, functional mode
     - +127.8 ps, TNS 0
     - +16.8 ps, TNS 0
     - +127.8 ps, TNS 0
   * - hold slack at SS, TT and FF
     - +23.8, +13.1, +7.3 ps
     - the same
     - the same
   * - IR drop at SS, VDD and VSS (estimate)
     - 1.59% and 1.83%
     - 1.77% and 2.04%
     - 1.59% and 1.83%
   * - power on the workload (macros estimated)
     - 106.96 mW
     - 118.82 mW
     - 106.96 mW
   * - logic cells after synthesis, placed cells, utilization after routing
     - 34,387, 40,480, 58.0%
     - the same
     - 34,427 (reference netlist), 40,480, 58.0%
   * - spare cells, SLVT share, hold cells
     - 690 (1.7%), 3.4%, 2,011
     - the same
     - 690 (none used), 3.4%, 2,011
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
     - 93.3% and 100%; 99.8% and 99.1%
     - the same RTL
     - 93.3% and 100%; 99.8% and 99.1% (patched RTL)

The IR drop, the power and the paths through the macros rest on the
typical-only macro views and the specification's macro power estimates, and
are estimates. The figures and their causes are in record base-2.

Earlier releases
----------------

Release 1.2 stays buildable from its commit 3e3e937: ``make signoff`` in a
clone checked out there builds base revision 1, metal revision 1 and the
views of that release, as its record describes. Release 1.1's ``make
release-1.1-lef`` ran inside this run (``build/rel11``, a clone at cc5614f
with its own empty build folder) and its abstract was the reference of the
comparison, with 0 differences. Release 1.1's and 1.0's own ``make
signoff`` are run the same way in clones at cc5614f and 468a745. Only
release 1.1's layout and abstract were rebuilt in this session; the whole
sign-off of releases 1.0, 1.1 and 1.2 was not run again.

After the release
-----------------

The hand-off check now also holds the three timing models in corner order:
every delay arc must be faster at FF than at TT, and at TT than at SS, at
the first point of its table, since a model written with a slower corner's
libraries also loaded takes that corner's delays. The check was run on this
run's views in ``build/handoff`` after the release, with no view rebuilt. It
passed with 0 faults::

    timing models: 2372 delay arcs at FF against TT, 0 not below, highest ratio 0.843 at pin core_clk
    timing models: 2372 delay arcs at TT against SS, 0 not below, highest ratio 0.786 at pin core_clk
    handoff check: passed, 0 faults

``make handoff-check-fails`` finds the two planted faults added for it (a
slow model that repeats one fast clock-to-output, and no model at TT).
