Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit 19dfc02 with an empty
build folder: synthesis, the layout to GDS, the whole sign-off run, and then
the project's own checks. It took 17 minutes 27 seconds and ended with exit
status 0::

    SIGNOFF PASS l1pf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks that followed all passed: the release check on the
platform copy and every netlist and layout, the floorplan and scan targets,
2.0% SLVT in the routed netlist, the scan shift through all nine chains, the
four-state reset check on the RTL and the synthesized netlist, 19,022
identical cycles against the withdrawn shape, the flow checks against their
planted faults, and the hand-off views and their consistency check.

The layout came out the same as in run signoff-2: setup slack +71.7 ps at
SS, hold slack +1.2 ps at FF, IR drop 2.34%, 44,251 placed cells and 59.1%
utilization, so the recorded figures held.
