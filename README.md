# l1pf

l1pf is the L1 stream prefetcher of a GPU shader core. It watches the warp
memory instructions that the LSU issues, learns strides per warp and across
warps, requests lines ahead of demand from the L2 and holds them in a
128-line prefetch buffer, which L1 misses probe. It is built flat on ASAP7
at 900 MHz (core_clk) with an APB slave at 100 MHz (apb_clk): 24 streams,
35,538 logic cells after synthesis (44,251 placed), and 14 SRAM macros,
the data array on eight fakeram_256x64 after the memory release withdrew the 256x128 shape.

![Routed layout](doc/layout.png)

**Status: signed off.** `make signoff` from a clean checkout of commit
19dfc02 gave SIGNOFF PASS (29 checks passed) and every check of the
project's own passed (record `runs/signoff-3.rst`). The RTL is frozen at 24
streams and the outline is fixed (die 187.92 x 125.28 um). `signoff/pending`
keeps one row of the project's own: the locked planned size of 100,000 cells
against the requirements' 50,000. Thin margin remains in hold at FF (+1.2 ps
on a scan-input path).

## Targets and results

Figures are from sign-off run signoff-3 (make signoff on commit 19dfc02),
whose layout and figures equal those of run signoff-2. Macro timing and
power rest on typical-only macro views and the specification's macro power
estimates, so those figures, and the IR drop, are estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| core_clk setup at SS with 5% OCV, 33 ps uncertainty | 1.111 ns | +71.7 ps slack | met |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +11.7 ps (SS), +1.2 ps (FF) | met |
| port budgets (LSU and probe 500 ps in, L1 445 ps out, L2 610 ps, APB 5 ns) | as locked | sign-off sdc and slack checks pass | met |
| SLVT share | at most 28% | 2.0% of the routed cells (`make vt-final` on the layout of signoff-2) | met |
| signal layers M1 to M7, supply on M8 and M9 | as stated | routing check passes | met |
| utilization at the floorplan, 3:2 outline | 56% | 55.9% after the scan swap, core 181.44 x 120.96 um | met |
| static IR drop per rail at SS | 3% | 2.30% VDD, 2.34% VSS | met (estimate) |
| train_rate | at least 1.0 | 1.00 | met |
| line_rate | at least 0.5 | 0.51 | met |
| probe_to_data_cycles | at most 6 | 5 | met |
| workload identical with the withdrawn shape (`make withdrawn-compare`) | every output, every cycle | 19,022 cycles identical | met |
| no withdrawn shape in the platform copy, netlists or layout (`make release-check`) | none | none | met |
| router markers, DRC, LVS | none | 0, 0, pass | met |
| mutants caught | 85% and 70% | 96.7% and 100% | met |
| line and branch coverage | 90% | passes | met |
| planned size | about 50,000 cells | 35,538 logic cells at 24 streams, the largest accepted | short, see the sizing record |

## Building

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. `build/` holds every result and may be a
link to a folder elsewhere.

- `make ci` is the test command, and `.ci/run` calls it: sign-off's lock,
  design and bench checks, the failing cases of every project check, the
  layout through detailed placement with its floorplan, flavour and flow
  checks, equivalence of the placed netlist with the RTL, sign-off's early
  checks on the placed layout, the scan shift and reset simulations, and the
  comparison with the withdrawn shape. Its last line counts the steps that
  passed and failed.
- `make route` builds the routed layout and GDS; `make signoff` builds
  everything from a clean checkout and runs the whole sign-off and the
  project's own checks.
- `make handoff` writes the hand-off views of the routed layout into
  `build/handoff` and checks them against each other.

## Documents

- `doc/specification.rst`, the design, its floorplan, clocking and budgets
- `doc/interface.rst`, ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`, the review findings and the runs that cover them
- `doc/integration.rst`, notes for the chip team
- `doc/handoff.rst`, the hand-off views and how they are made
- `runs/`, the table of runs and their records
