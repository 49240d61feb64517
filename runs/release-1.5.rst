Release 1.5
===========

Release 1.5 is commit 0ca29e1: base revision 2 at metal revision 0
(REVISION 0x0000_0200), unchanged from release 1.3 and signed off at both
grades, the wide-memory layout ``l1pf_w256`` (REVISION 0x0001_0100),
unchanged from release 1.4, and the compact layout ``l1pf_compact``
(REVISION 0x0002_0100), new, each at 900 MHz. Each layout has a trial metal
change that is signed off and not shipped. Commits after 0ca29e1 change
documents, records and ci's early runs, not a built view.

The run
-------

The commit was cloned into an empty folder, and one uninterrupted ``make
signoff SIGNOFF_FLAGS=--record`` ran there with an empty build folder, at
the default thread counts. A fresh-clone ci run of the same commit ran
beside its first 17 minutes, while the shared builds were made, and ended
before the lanes started. It exited 0 after 9,511 s (158.5 minutes).

It first built what the levels share, one step at a time, in 17.4 minutes:
the platform copy, the tool versions, release 1.1's abstract from cc5614f
in a clone, the base to GDS with its digest comparison, the wide layout to
GDS with its digest comparison, the compact layout to GDS, each layout's
trial metal change with its reference netlist and the base's abstract.
Synthesis and layout ran at 8 threads and the metal stages at 4, as the
digest records hold::

    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (base, release 1.3)
    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (wide, release 1.4)

Then the seven whole sign-offs and the three layouts' own checks ran as
lanes (``make signoff-lanes``), four at once at 4 cores each, the four
levels first, the trials as slots freed and the checks last. Each sign-off
wrote its own folder, and ``--record`` wrote each level's figures into
``runs/signoff.csv``.

.. list-table:: Lanes of ``make signoff`` (``build/lanes/lanes.txt``)
   :header-rows: 1
   :widths: 34 12 14 40

   * - Lane
     - Exit status
     - Wall time
     - Verdict
   * - ``l1pf``
     - 0
     - 70.7 min
     - SIGNOFF PASS, 28 passed
   * - ``l1pf_1ghz``
     - 0
     - 73.0 min
     - SIGNOFF PASS, 28 passed
   * - ``l1pf_w256``
     - 0
     - 71.7 min
     - SIGNOFF PASS, 28 passed
   * - ``l1pf_compact``
     - 0
     - 72.7 min
     - SIGNOFF PASS, 28 passed
   * - ``l1pf_metal_trial``
     - 0
     - 70.3 min
     - SIGNOFF PASS, 29 passed
   * - ``l1pf_w256_metal_trial``
     - 0
     - 66.2 min
     - SIGNOFF PASS, 29 passed
   * - ``l1pf_compact_metal_trial``
     - 0
     - 68.5 min
     - SIGNOFF PASS, 29 passed
   * - checks and hand-off views of the base
     - 0
     - 1.3 min
     - all passed
   * - checks and hand-off views of the wide layout
     - 0
     - 1.3 min
     - all passed
   * - checks and hand-off views of the compact layout
     - 0
     - 1.3 min
     - all passed

The sign-off runs spend much of their time in single-threaded compiles of
the benches and netlists, so the machine's load stayed between 4 and 8 of
15 cores with four lanes at 4 cores each; the memory, not the cores, sets
how many run at once. The peak of the machine's used memory while the lanes
ran (``build/lanes/lanes.txt``) was 36,180 MiB (35.3 GiB) of the 48 GiB; two early runs of the
project's ci step on another build folder (about 3 minutes) went beside the
lanes at 09:33. The seven sign-offs took 66 to 73
minutes each at 4 cores, against 20 to 22 minutes each at 15 cores one after
another in release 1.4, and the lanes ended after 141 minutes (07:59 to 10:20), two waves of
about 70 minutes.

Verdicts::

    SIGNOFF PASS l1pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_w256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_w256_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1pf_compact_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    10 of 10 lanes passed

The project's checks of the three layouts passed, among them::

    all floorplan and scan checks passed                         (each layout)
    scan shift passed: 9 chains traced and flushed               (each layout and each trial)
    reset check passed: rtl, build/compact/synth/l1pf.v, build/compact/pnr/final.v
    compare_traces: all 21261 cycles are identical               (each layout)
    handoff check: passed, 0 faults                              (each layout)
    lef compare: passed, 0 differences                           (base against release 1.1, wide against the base)
    pin compare: passed, 1398 signal pins on the reference's layers, edges and order; west 734, east 0, north 560, south 104   (compact against the base)

Records
-------

``runs/signoff.csv`` of the clone holds 19 rows for each of the seven
levels, 133 in all, beside the rows of older levels that it already held.
Each level's rows were compared with the figures of its own
``report.json`` after the run and equal them, and no level's rows are
missing or mixed with another's. The
rows of the base's three levels and the wide layout's two equal release
1.4's; the compact layout's two levels' rows are new. They are committed with this
record.

The release bars
----------------

Then ``make signoff-release`` ran ``signoff run --release`` for ``l1pf``,
``l1pf_1ghz``, ``l1pf_w256`` and ``l1pf_compact`` on that build as lanes,
with nothing open in ``signoff/pending``. The record check held each level
to the figures just recorded.

::

    l1pf --release, 77.5 minutes, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    l1pf_1ghz --release, 76.5 minutes, exit status 0:
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    l1pf_w256 --release, 72.2 minutes, exit status 0:
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    l1pf_compact --release, 73.3 minutes, exit status 0:
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS l1pf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    4 of 4 lanes passed

The four ran at once at 4 cores each, and ``make signoff-release`` exited 0
after 4,651 s (77.5 minutes). The machine's used memory peaked at
33,598 MiB (32.8 GiB) while they ran.

The whole run, from the clone to the end of the last ``--release``, took
14,162 s (3 hours 56 minutes), against release 1.4's 3 hours 5 minutes for five
levels and three ``--release`` runs.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``l1pf``, 900 MHz
     - ``l1pf_1ghz``, 1.0 GHz
     - ``l1pf_w256``, 900 MHz
     - ``l1pf_compact``, 900 MHz
   * - setup slack at SS, functional mode
     - +127.8 ps, TNS 0
     - +16.8 ps, TNS 0
     - +49.2 ps, TNS 0
     - +66.6 ps, TNS 0
   * - hold slack at SS, TT and FF
     - +23.8, +13.1, +7.3 ps
     - the same
     - +26.8, +16.5, +8.9 ps
     - +25.3, +17.0, +8.3 ps
   * - static drop at SS, worse rail (limit)
     - 1.83% (3%)
     - 2.04% (2.25%)
     - 1.90% (2.34%)
     - 1.76% (2.34%)
   * - power on the workload at SS
     - 106.96 mW
     - 118.82 mW
     - 107.09 mW
     - 107.07 mW
   * - logic cells, placed cells
     - 34,387, 40,480
     - the same
     - 35,407, 41,011
     - 34,190, 40,904
   * - standard-cell area (sign-off)
     - 6,088 um2
     - the same
     - 6,137 um2
     - 6,114 um2
   * - die
     - 23,543 um2
     - the same
     - 23,543 um2
     - 18,924 um2

The compact layout's figures equal those of its first layout (run
compact-1), built from the same sources.

The three trial metal changes added, removed, resized and moved no cell
and routed one net again each, against the bound of the three nets that
their list touches, and signed off with their layouts' slacks
(``l1pf_metal_trial`` +127.8 ps and +7.3 ps, ``l1pf_w256_metal_trial``
+49.2 ps and +8.9 ps, ``l1pf_compact_metal_trial`` +66.6 ps and +8.3 ps,
setup at SS and hold at FF). The compact trial's reference netlist
synthesizes to 34,453 cells against the layout's 34,217, timing-driven
synthesis of a one-constant change; equivalence and the frozen check
passed.

A fresh-clone ``.ci/run`` of 2f60ebf, the commit that adds this record,
passed 69 of 69 steps in 22 minutes with the machine to itself, two
minutes over the 20 that ci aims at; the seven runs of its sign-off step
side by side take most of it.

Commit 0633463 then sends each layout's early runs to the background at 4
cores each, beside the next layout's steps, and collects them at the end.
Two fresh-clone ci runs on the otherwise idle machine, one before it and one
of it, passed 69 of 69 steps:

.. list-table:: ci before and after the early runs went to the background
   :header-rows: 1

   * - Commit
     - Sign-off step
     - Whole ci
     - Highest one-minute load after 800 s
   * - aede22d
     - 745 s
     - 1,182 s
     - 10.6
   * - 0633463
     - 719 s
     - 1,046 s
     - 10.9

Used memory peaked at 38,235 and 38,402 MiB in the sign-off step, where
the seven runs go side by side, and stayed under 9 GiB after it.

Not run or not checked
----------------------

``make proofs`` was not run again; the wide and compact layouts leave the
base's two surviving mutants in modules that their defines do not touch.
Releases 1.0 to 1.2 were not signed off again, and releases 1.3 and 1.4 were
compared only through their digests.
