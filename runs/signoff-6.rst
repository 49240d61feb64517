Hold goal at FF (run signoff-6)
===============================

Commit 4b2cc9e holds every level to +7 ps of hold at FF, in both modes, by
two goals in the settings that all eight levels include::

    [[goal]]
    figure = "hold_slack_func_FF_ns"
    min = 0.007

    [[goal]]
    figure = "hold_slack_shift_FF_ns"
    min = 0.007

Hold inside the block reads 4 to 6 ps worse in the shader core's flat
timing than alone. An end at the +5 ps that the base and the wide layout
were stated to keep could therefore read -1 ps there, and no level held any
layout above 0 ps. The layouts did not change, since they already kept
+7.3, +8.9 and +8.3 ps. The stage hold settings of the base and the wide
layout aim under +7 ps (5 ps plus each stage's measured gap) and stay as
they are, so that both layouts keep their digests. A later change that ends
under +7 ps fails the goal.

The goals were first tried on the base's routed layout in the working
build, with ``--only slack,goals,record``::

    pass hold_slack_func_FF_ns: 0.007263 (at least 0.007)
    pass hold_slack_shift_FF_ns: 0.007263 (at least 0.007)
    pass listed: 0 figures are not in runs/signoff.csv (--record writes them)

The record check compares only the figures that ``runs/signoff.csv``
holds, so the goals needed no new rows. An early run on the base's placed
DEF judges no goals, so CI does not change.

Whole run
---------

The commit 4b2cc9e was cloned into an empty folder at 05:47, and one
``make signoff`` ran there with its build folder empty, at the default
thread counts. The shared builds took 27.3 minutes. For about 11 of them a
3-thread early run of the base's placed DEF in the working checkout ran
beside them. The three digest comparisons were equal (compact revision 1
against release 1.5, the base against release 1.3, the wide layout against
release 1.4), and compact revision 2 came out as release 1.6's layout
(routed DEF sha256 294a1393). The lanes ran from 06:15 to 09:41, three at
once at 5 threads each, with a peak of 30,186 MiB of used memory
(``build/lanes/lanes.txt``)::

    lane l1pf                         exit 0     69.5 min  SIGNOFF PASS l1pf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    lane l1pf_1ghz                    exit 0     74.7 min  SIGNOFF PASS l1pf_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    lane l1pf_w256                    exit 0     79.3 min  SIGNOFF PASS l1pf_w256: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    lane l1pf_compact                 exit 0     68.0 min  SIGNOFF PASS l1pf_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    lane l1pf_compact_1ghz            exit 0     64.8 min  SIGNOFF PASS l1pf_compact_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    lane l1pf_metal_trial             exit 0     62.8 min  SIGNOFF PASS l1pf_metal_trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    lane l1pf_w256_metal_trial        exit 0     69.2 min  SIGNOFF PASS l1pf_w256_metal_trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    lane l1pf_compact_metal_trial     exit 0     65.3 min  SIGNOFF PASS l1pf_compact_metal_trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    lane checks_base                  exit 0      2.0 min
    lane checks_w256                  exit 0      1.8 min
    lane checks_compact               exit 0      1.8 min
    11 of 11 lanes passed

Every level passed its goals with both new items, and every level its
record check (``PASS  record       21 of 21 items passed``). The five release
levels passed with the release bars. The compact layout's checks found its
feed points equal to release 1.5's, and the abstract comparison failed on
one moved pin, as it must.

The lock check was not applicable in the clone, because the clone has no
lock folder beside it. ``signoff lock`` in the working checkout of the same
commit gave ``LOCK PASS``, with 0 of 14 locked files missing or changed.

``make signoff`` exited 0 after 14,036 s (3 hours 54 minutes), past the
3 hours 30 minutes allowed for a release run. The sign-off lanes
took 62.8 to 79.3 minutes, against 45.7 to 53.2 in run release-1.6 and 61.5
to 63.8 in that release's first run. The load average stayed near 8.5 on
15 cores with three lanes running. The cause was not measured.

.. list-table:: Hold at FF in run signoff-6, both modes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - func
     - shift
     - goal
   * - ``l1pf``, ``l1pf_1ghz``, ``l1pf_metal_trial``
     - +7.263 ps
     - +7.263 ps
     - at least +7 ps, passed
   * - ``l1pf_w256``, ``l1pf_w256_metal_trial``
     - +8.866 ps
     - +8.866 ps
     - at least +7 ps, passed
   * - ``l1pf_compact``, ``l1pf_compact_1ghz``, ``l1pf_compact_metal_trial``
     - +8.260 ps
     - +8.260 ps
     - at least +7 ps, passed

The base's least hold at FF is on the paths from ``apb_pwdata`` into the
configuration registers in both modes. The other figures equal those of
run release-1.6: setup at SS +127.8, +16.8, +49.2, +165.1 and +54.1 ps at
``l1pf``, ``l1pf_1ghz``, ``l1pf_w256``, ``l1pf_compact`` and
``l1pf_compact_1ghz``, the worse rail's drop 1.83%, 2.04%, 1.90%, 1.76% and
1.95% (estimates), and power on the workload 106.96, 118.82, 107.09, 107.28
and 119.18 mW (estimates).

Not run: the macro clock leads (``make report-macro-clocks``) and the
mutant proofs (``make proofs``), which ``make signoff`` does not run. No
flow stage changed.

ci
--

A fresh-clone ``.ci/run`` of 819a7be, which adds this record, passed 70 of
70 steps in 1,605 s, past the 20 minutes that CI aims at, against 1,154 s
for 89fdc32 in release 1.6. Like the sign-off lanes above, it ran slower on
this machine that day, and the cause was not measured.
