Release 1.4
===========

Release 1.4 is commit 20200ca: base revision 2 at metal revision 0
(REVISION 0x0000_0200), unchanged from release 1.3 and signed off at both
grades, and the wide-memory layout ``l1pf_w256`` (REVISION 0x0001_0100),
signed off at 900 MHz. Each layout has a trial metal change that is signed
off and not shipped. Commits after 20200ca change documents and records,
and the form of the base's digest record (see After the release).

The run
-------

The commit was cloned into an empty folder, and one uninterrupted ``make
signoff SIGNOFF_FLAGS=--record`` ran there with an empty build folder, at
the default thread counts. It built base revision 2 to GDS, compared it with
release 1.3's digests before any sign-off, signed off ``l1pf``,
``l1pf_1ghz`` and ``l1pf_metal_trial`` with the base's own checks and
hand-off views, then built the wide layout to GDS and signed off
``l1pf_w256`` and ``l1pf_w256_metal_trial`` with its own checks and views.
It exited 0 after 7,091 s (118 minutes)::

    base digests: synth, final_netlist, def, gds and 3 tool versions equal the release's
    SIGNOFF PASS l1pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_w256_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Wall time of each step, from the build folder's file times
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - synthesis, the base layout to GDS and the digest comparison
     - 3.3 minutes
   * - whole sign-off of ``l1pf``
     - 22.0 minutes
   * - whole sign-off of ``l1pf_1ghz``
     - 19.5 minutes
   * - the base's trial change and its reference netlist
     - 1.4 minutes
   * - whole sign-off of ``l1pf_metal_trial``
     - 21.9 minutes
   * - the base's checks, release 1.1's layout and the hand-off views
     - 3.9 minutes
   * - synthesis and the wide layout to GDS
     - 2.5 minutes
   * - whole sign-off of ``l1pf_w256``
     - 20.3 minutes
   * - the wide layout's trial change and its reference netlist
     - 1.3 minutes
   * - whole sign-off of ``l1pf_w256_metal_trial``
     - 20.7 minutes
   * - the wide layout's checks and hand-off views
     - 1.5 minutes

The five whole sign-off runs take 88% of the time and run one at a time, so
the run was not shortened. Each level's lock check compared the locked
limits and testbench and passed. The project's checks of both layouts
passed, among them::

    all floorplan and scan checks passed                         (each layout)
    scan shift passed: 9 chains traced and flushed               (each layout and each trial)
    reset check passed: rtl, build/synth/l1pf.v, build/pnr/final.v
    reset check passed: rtl, build/w256/synth/l1pf.v, build/w256/pnr/final.v
    compare_traces: all 21261 cycles are identical               (each layout)
    handoff check: passed, 0 faults                              (each layout)
    lef compare: passed, 0 differences                           (base against release 1.1, wide against the base)

``--record`` wrote the figures of the five levels into the clone's
``runs/signoff.csv``, which is committed with this record. The base's three
levels gave release 1.3's figures again.

Then ``signoff run --release`` ran for ``l1pf``, ``l1pf_1ghz`` and
``l1pf_w256`` on that build, one after the other, with nothing open in
``signoff/pending``. The record check held each level to the figures just
recorded::

    l1pf --release, 22 minutes 26 seconds, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    l1pf_1ghz --release, 21 minutes 44 seconds, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    l1pf_w256 --release, 23 minutes 1 second, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The whole run, from the clone to the end of the third ``--release``, took
3 hours 5 minutes. A fresh-clone ``.ci/run`` of the same commit, run beside
it, passed 50 of 50 steps in 20 minutes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``l1pf``, 900 MHz
     - ``l1pf_1ghz``, 1.0 GHz
     - ``l1pf_w256``, 900 MHz
     - trials, 900 MHz
   * - setup slack at SS, functional mode
     - +127.8 ps, TNS 0
     - +16.8 ps, TNS 0
     - +49.2 ps, TNS 0
     - those of their layouts
   * - hold slack at SS, TT and FF
     - +23.8, +13.1, +7.3 ps
     - the same
     - +26.8, +16.5, +8.9 ps
     - those of their layouts
   * - IR drop at SS, VDD and VSS (estimate)
     - 1.59% and 1.83%
     - 1.77% and 2.04%
     - 1.74% and 1.90%
     - those of their layouts
   * - power on the workload (macros estimated)
     - 106.96 mW
     - 118.82 mW
     - 107.09 mW
     - those of their layouts
   * - logic cells after synthesis, placed cells, utilization after routing
     - 34,387, 40,480, 58.0%
     - the same
     - 35,407, 41,011, 58.0%
     - 34,427 and 34,183 (reference netlists), placed as their layouts
   * - spare cells, SLVT share, hold cells
     - 690, 3.4%, 2,011
     - the same
     - 630, 0.9%, 1,776
     - no spare used
   * - router markers, judged DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - cells added, removed, resized, moved; nets routed again
     - -
     - -
     - -
     - 0, 0, 0, 0; 1 in each
   * - probe_to_data_cycles, train, line, drain and fill rates
     - 5; 1.00, 0.51, 0.50, 0.50
     - the same
     - the same
     - the same

The IR drop, the power and the paths through the macros rest on the
typical-only macro views and the specification's macro power estimates, and
are estimates. The wide layout's figures against the base's, with their
causes, are in record w256-1, whose layout this run rebuilt bit for bit.

The trial changes
-----------------

On each layout ``make eco`` moved revision bit 0 from its TIELO to its
TIEHI and gave the TIELO the new net ``trial_tie_low_0``, with no spare cell
used and only M1, V1, M2, V2 and M3 changed. On the wide layout::

    pin u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_high/H _35955_ -> u_apb_regs.metal_revision\[0\]
    pin u_apb_regs.g_metal_revision\[0\].u_tie.u_tie_low/L u_apb_regs.metal_revision\[0\] -> trial_tie_low_0
    COMPONENTS (344105): identical
    NETS: 42304 in the base, 42304 now, 42302 identical, 3 differ (1 new, 1 gone)
    changed: M1 V1 M2 V2 M3

Each trial's frozen check held the base layers, pins, pin order, outline,
ports and clock tree to its layout's routed DEF, with M8, M9, V7 and V8
unchanged, and its bench ran on the patched copy, which reads REVISION
0x0000_0201 on the base and 0x0001_0101 on the wide layout.

Earlier releases
----------------

Release 1.3 was built from its commit 3658704 in a clone (``make
base-digests-record``, 2.8 minutes to its routed GDS) to record its
digests, and a second clone build gave the same digests. Release 1.1's
``make release-1.1-lef`` ran inside this run (``build/rel11``) as the
reference of the base's abstract comparison. Releases 1.2, 1.1 and 1.0 are
built the same way in clones at 3e3e937, cc5614f and 468a745; their whole
sign-off was not run again.

After the release
-----------------

The digest record of release 1.3 held the tool versions as text, which named
the tools outside ``tools/``. It now holds the sha256 of that text, and the
check compares the versions printed at run time with it. The record was
written again from this session's base build, whose digests equal the
release's, and came out equal to the committed file. ``make base-digests``
passes on that build, and ``make base-digests-fails`` still fails on a
resized flop and on a planted file of other versions. No view was rebuilt.
