Release 1.6
===========

Release 1.6 is commit e8aeef3: base revision 2 (REVISION 0x0000_0200) and
the wide-memory layout ``l1pf_w256`` (REVISION 0x0001_0100), both release
1.5's, and compact revision 2 (REVISION 0x0002_0200), new, closed at
1.0 GHz and signed off at 900 MHz and 1.0 GHz from one layout in revision
1's place. Each layout has a trial metal change that is signed off and not
shipped. The commit holds the sources and rows of the release candidate
2f4f9ef, with ``make signoff-disk`` and the documents added, so it changes
no built view. Its release run (run release-1.6, below) gave SIGNOFF PASS
at all eight levels, the release bars at the five release levels, and
every own check and hand-off view of the three layouts.

Schedule
--------

Each level is signed off once. The rows of the base's and the wide layout's
five levels stand in ``runs/signoff.csv`` from release 1.5, since their
layouts equal their digests. The compact's three levels were recorded again
on the release candidate (below). The release run is one ``make signoff``
of the release commit in a fresh clone with an empty build folder, in which
the five release levels run with ``--release`` and the three trials
without.

Release 1.5 measured 17.4 minutes of shared builds, about 70 minutes for a
sign-off at 4 cores and about 21 at 15. A run's time t at n cores then fits
t = 3.2 + 267 / n minutes, about 57 minutes at 5 cores. With 15 pinned
threads at most, the lanes run three at once at 5 cores, longest first:

.. list-table:: Planned lanes
   :header-rows: 1
   :widths: 16 44 20 20

   * - Wave
     - Lanes
     - Threads
     - Estimate
   * - shared builds
     - platform, tool versions, release 1.1's abstract, release 1.5's
       compact abstract and its digests, three layouts with two digest
       comparisons, three trials, the base's abstract, one step at a time
     - 8 (synthesis, layout), 4 (metal)
     - 25 min (17.4 in release 1.5, and about 7 for the clone of 0ca29e1)
   * - 1
     - ``l1pf``, ``l1pf_1ghz``, ``l1pf_w256`` with ``--release``
     - 3 x 5
     - 57 min
   * - 2
     - ``l1pf_compact``, ``l1pf_compact_1ghz`` with ``--release``,
       ``l1pf_metal_trial``
     - 3 x 5
     - 57 min
   * - 3
     - ``l1pf_w256_metal_trial``, ``l1pf_compact_metal_trial``, then the
       three layouts' checks and hand-off views one after another in the
       free lane
     - 2 x 5 + 4
     - 57 min
   * - all
     -
     - 15 at most
     - about 3 hours 16 minutes

Record run
----------

Run record-1.6 wrote the rows of the compact's three levels into
``runs/signoff.csv`` on the release candidate (the sources of 6ad7b36 with
the documents of the release commit), after ``make VARIANT=compact route
eco eco-synth connection-nets`` at 8, 8 and 4 threads: ``make
signoff-record``, three whole ``--record`` runs side by side at 5 cores, in
51.8 minutes, with a peak of 27,905 MiB (27.3 GiB) of used memory
(``build/lanes/record.txt``)::

    lane record_l1pf_compact          exit 0     46.2 min  SIGNOFF PASS l1pf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lane record_l1pf_compact_1ghz     exit 0     46.7 min  SIGNOFF PASS l1pf_compact_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    lane record_l1pf_compact_metal_trial exit 0     51.8 min  SIGNOFF PASS l1pf_compact_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A sign-off at 5 cores took 46 to 52 minutes, under the schedule's 57.

.. list-table:: Main figures of run record-1.6
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``l1pf_compact``
     - ``l1pf_compact_1ghz``
     - ``l1pf_compact_metal_trial``
   * - period
     - 1.111 ns
     - 1.0 ns
     - 1.111 ns
   * - setup slack at SS
     - +165.1 ps
     - +54.1 ps
     - +165.1 ps
   * - hold slack at SS, TT and FF
     - +26.7, +16.5, +8.3 ps
     - the same
     - +8.3 ps at FF
   * - drop, VDD and VSS
     - 1.72%, 1.76% (2.34%)
     - 1.91%, 1.95% (2.25%)
     - -
   * - power on the workload
     - 107.28 mW
     - 119.18 mW
     - 107.28 mW
   * - logic cells, synthesized
     - 34,383
     - 34,383
     - 34,424 (the trial's reference netlist)
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 100%
     - -
   * - trial: cells added, removed, resized, moved; nets routed again
     - -
     - -
     - 0, 0, 0, 0; 1

First release run
-----------------

The commit 2f4f9ef was cloned into an empty folder at 16:19, and one
``make signoff`` ran there with an empty build folder at the default thread
counts. The shared builds took 21.2 minutes, one step at a time: release
1.5's compact layout rebuilt from 0ca29e1 in a clone equalled its digests,
base revision 2 equalled release 1.3's and the wide layout release 1.4's::

    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (compact revision 1, release 1.5)
    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (base, release 1.3)
    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (wide, release 1.4)

The clone's compact revision 2 is the file of run record-1.6 (routed DEF
sha256 294a1393). The lanes then ran three at once at 5 cores:

.. list-table:: Lanes of the first release run (from the run's log; the summary file was not written)
   :header-rows: 1
   :widths: 32 10 12 46

   * - Lane
     - Exit status
     - Wall time
     - Verdict
   * - ``l1pf``, ``--release``
     - 0
     - 63.8 min
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - ``l1pf_1ghz``, ``--release``
     - 0
     - 62.8 min
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - ``l1pf_w256``, ``--release``
     - 0
     - 61.5 min
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - ``l1pf_compact``, ``--release``
     - 0
     - 56.7 min
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - ``l1pf_compact_1ghz``, ``--release``
     - 0
     - 52.8 min
     - SIGNOFF PASS, 29 passed, record 21 of 21
   * - ``l1pf_metal_trial``
     - 0
     - 56.5 min
     - SIGNOFF PASS, 30 passed
   * - ``l1pf_w256_metal_trial``
     - 120
     - 32.0 min
     - stopped: no space left on the device
   * - ``l1pf_compact_metal_trial``
     - 120
     - 28.8 min
     - stopped: no space left on the device
   * - checks of the base, the wide and the compact layout
     - 0, 0, 0
     - 1.5, 1.8, 1.5 min
     - every own check and the hand-off views passed; the compact's
       abstract and feed points equal release 1.5's, and the comparison
       failed on one pin moved

At 19:07 the disk filled up: the release build had reached 25 GB beside
build folders of earlier sessions on the same disk, and both trial lanes
stopped on write errors (``OSError: [Errno 28]``), as did the lanes'
summary. ``make signoff`` exited 2 after 10,134 s (2 hours 49 minutes).
The two stopped lanes had passed every check that they had reached. This
run is not a release. The cause lies in the machine, not in the commit, so
the release commit stays 2f4f9ef's content; ``make signoff`` now first
asks for 40 GB free under ``build/`` (``make signoff-disk``, commit
47bef2b), and the stale folders were removed.

The three waves took longer than planned: the first wave's sign-offs took
61.5 to 63.8 minutes at 5 cores with three side by side, against 46 to 52
minutes in run record-1.6 and the schedule's 57. With the third wave's two
trials at about 55 minutes the whole run would have taken about 3 hours
20 minutes, within the 3 hours 30 minutes. The peak memory was not recorded.

Release run
-----------

The commit e8aeef3 was cloned into an empty folder at 20:06, and one
``make signoff`` ran there, with its build folder empty, at the default
thread counts and alone on the machine. The disk check found more than
40 GB free; the run's build reached 26 GB and left at least 80.7 GB free
(sampled every 30 s). The shared builds took 18.5 minutes, one step at a
time at 8 threads for synthesis and layout and 4 for the metal stages, and
the three digest comparisons were equal::

    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (compact revision 1, release 1.5)
    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (base, release 1.3)
    digests: synth, final_netlist, def, gds, the 3 tool versions and the thread counts equal the release's   (wide, release 1.4)

Compact revision 2 came out as the layout of run record-1.6 (routed DEF
sha256 294a1393). The lanes then ran from 20:24 to 22:54, three at once at
5 threads each, 15 pinned threads at most, with a peak of 29,817 MiB of used
memory (``build/lanes/lanes.txt``)::

    lane l1pf                         exit 0     53.2 min  SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane l1pf_1ghz                    exit 0     50.7 min  SIGNOFF PASS l1pf_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane l1pf_w256                    exit 0     46.7 min  SIGNOFF PASS l1pf_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane l1pf_compact                 exit 0     47.0 min  SIGNOFF PASS l1pf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane l1pf_compact_1ghz            exit 0     47.3 min  SIGNOFF PASS l1pf_compact_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lane l1pf_metal_trial             exit 0     45.7 min  SIGNOFF PASS l1pf_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lane l1pf_w256_metal_trial        exit 0     52.2 min  SIGNOFF PASS l1pf_w256_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lane l1pf_compact_metal_trial     exit 0     51.8 min  SIGNOFF PASS l1pf_compact_metal_trial: 30 passed; not applicable: antenna, rebuilt, levels, faults
    lane checks_base                  exit 0      1.5 min
    lane checks_w256                  exit 0      1.3 min
    lane checks_compact               exit 0      1.3 min
    11 of 11 lanes passed

Each of the five release levels passed the release bars against its row
in ``runs/signoff.csv`` (``PASS  record       21 of 21 items passed``).
The compact layout's checks compared its abstract and feed points with
release 1.5's compact abstract, built in the run from 0ca29e1::

    feed points: equal to release 1.5's
    abstract comparison failed on lsu_addr[5] moved, as it must

``make signoff`` exited 0 after 10,099 s, 2 hours 48 minutes from the
clone to the last verdict, against the schedule's 3 hours 16 minutes and
the limit of 3 hours 30 minutes. A sign-off at 5 threads took 45.7 to 53.2
minutes, under the schedule's 57, while the same lanes of the first
release run took 61.5 to 63.8 minutes; what made that run slower was not
measured. The figures equal those of runs record-1.6 and release-1.5:

.. list-table:: Main figures of run release-1.6
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - ``l1pf``
     - ``l1pf_1ghz``
     - ``l1pf_w256``
     - ``l1pf_compact``
     - ``l1pf_compact_1ghz``
     - trials
   * - setup slack at SS
     - +127.8 ps
     - +16.8 ps
     - +49.2 ps
     - +165.1 ps
     - +54.1 ps
     - as their layouts
   * - hold slack at FF
     - +7.3 ps
     - +7.3 ps
     - +8.9 ps
     - +8.3 ps
     - +8.3 ps
     - as their layouts
   * - drop, worse rail
     - 1.83%
     - 2.04%
     - 1.90%
     - 1.76%
     - 1.95%
     - -
   * - power on the workload
     - 106.96 mW
     - 118.82 mW
     - 107.09 mW
     - 107.28 mW
     - 119.18 mW
     - -
   * - trial: cells added, removed, resized, moved; nets routed again
     - -
     - -
     - -
     - -
     - -
     - 0, 0, 0, 0; 1 at each layout

The record run (51.8 minutes after the compact's builds) and this run
together took 3 hours 40 minutes of sign-off for release 1.6.

ci
--

A fresh-clone ``.ci/run`` of 2bc8c5b, alone on the machine, passed 70 of 70
steps in 1,108 s (18.5 minutes); its eight sign-off runs side by side, the
compact's 1.0 GHz level's design and bench checks among them, took the
machine's used memory to 40.8 GB at most (sampled every 30 s).

A fresh-clone ``.ci/run`` of 89fdc32, which adds the record of run
release-1.6 to e8aeef3, passed 70 of 70 steps in 1,154 s (19.2 minutes)
after the release run, alone on the machine.
