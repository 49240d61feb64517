First whole sign-off run
========================

The routed layout of commit e6504be (24 streams) went through every check of
the sign-off command in both modes and at SS, TT and FF. The verdict was
SIGNOFF FAIL: 25 checks passed and four failed.

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 35 unread inputs not listed under [[allow]]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 16.147 % (at most 3), 102 mV at u_tag_array.g_way[0]...
            fail drop/VSS: 11.863 % (at most 3), 74.7 mV at u_tag_array.g_way[0]...
    FAIL  mutants      0 of 2 items passed
            fail all: 60 % (at least 85), 18 of 30 caught
            fail control: 60 % (at least 70), 12 of 20 caught
    ERROR record       runs/signoff.csv has no row for l1pf

Timing, routing, DRC, LVS, equivalence, the RTL comparison, crossings,
gate-level simulation, coverage and power passed. Setup slack is 19 ps at SS
and hold slack 8.9 ps at FF; power on the workload is 107 mW, of which
98.6 mW is charged to the macros (their Liberty power plus the
specification's estimates, which sign-off adds to it).

Causes and fixes:

- structure: the APB byte offset, the write-data bits that no register
  field uses, and the PC bits that no index or tag uses. They are now listed
  with their reasons.
- ir: each macro's M4 rails reach the M8 and M9 mesh through a few M5
  straps and the core's M6 and M7 straps at a 10.8 um pitch, so a regfile's
  9 mW crosses only a handful of vias of 8 to 12 ohms a cut. The grid over
  the macros is being redesigned.
- mutants: the bench checks the L2 requests only as some legitimate
  candidate, so faults in stream matching, degree, throttling and
  replacement go unseen. The bench is being given exact checks.
- record: no figures were recorded yet.

The layout stages were rerun from the same inputs while this run was under
way (a check was added to the flow). The run's layout checks read its own
copy of the database taken at the start, and the later DRC and LVS read the
GDS of the rerun, which LVS held to that copy and found equal.
