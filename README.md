# l1pf

l1pf is the L1 stream prefetcher of a GPU shader core. It watches the warp
memory instructions that the LSU issues, learns strides per warp and across
warps, requests lines ahead of demand from the L2 and holds them in a
128-line prefetch buffer, which L1 misses probe. It is built flat on ASAP7
at 900 MHz (core_clk) with an APB slave at 100 MHz (apb_clk): 24 streams,
35,538 logic cells after synthesis, and 14 SRAM macros, the data array on
eight fakeram_256x64 after the memory release withdrew the 256x128 shape.

![Routed layout](doc/layout.png)

**Status: not signed off.** The last whole sign-off run (record
`runs/signoff-1.rst`, commit e6504be) ended in SIGNOFF FAIL with 25 checks
passed. The open items stand in `signoff/pending`.

## Targets and results

Figures are from the sign-off run signoff-1 on commit e6504be unless the
row says otherwise. Macro timing and power rest on typical-only macro views
and the specification's macro power estimates, so those figures are
estimates.

| Target | Limit | Measured | Status |
|---|---|---|---|
| core_clk setup at SS with 5% OCV, 33 ps uncertainty | 1.111 ns | +19 ps slack | met |
| hold at SS and FF, 8 ps uncertainty | 0 ps | +15 ps (SS), +8.9 ps (FF) | met |
| port budgets (LSU and probe 500 ps in, L1 445 ps out, L2 610 ps, APB 5 ns) | as locked | sign-off sdc and slack checks pass | met |
| SLVT share | at most 28% | 0.3% of the routed cells (`make vt-final`) | met |
| signal layers M1 to M7, supply on M8 and M9 | as stated | routing check passes | met |
| utilization at the floorplan, 3:2 outline | 56% | die 187.9 x 125.3 um (3:2 core); utilization to be re-measured on the 24-stream floorplan | met, outline not frozen yet |
| static IR drop per rail at SS | 3% | 16.1% VDD, 11.9% VSS | open |
| train_rate | at least 1.0 | 1.00 | met |
| line_rate | at least 0.5 | 0.51 | met |
| probe_to_data_cycles | at most 6 | 5 | met |
| workload identical with the withdrawn shape (`make withdrawn-compare`) | every output, every cycle | 19,022 cycles identical | met |
| no withdrawn shape in the platform copy, netlists or layout (`make release-check`) | none | none | met |
| router markers, DRC, LVS | none | 0, 0, pass | met |
| mutants caught | 85% and 70% | 60% and 60% | open |
| line and branch coverage | 90% | passes | met |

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
