# l1pf

l1pf is the L1 stream prefetcher of a GPU shader core. It watches the warp
memory instructions that the LSU issues, learns strides per warp and across
warps, requests lines ahead of demand from the L2 and holds them in a
128-line prefetch buffer, which L1 misses probe. It is built flat on ASAP7
with an APB slave at 100 MHz (apb_clk): 24 streams, 34,469 logic cells after
synthesis (43,421 placed), and 14 SRAM macros, the data array on eight
fakeram_256x64 after the memory release withdrew the 256x128 shape. One
netlist and one layout serve two speed grades of core_clk, 900 MHz and
1.0 GHz, in release 1.0's outline and pins. The layout carries 46 groups of
spare cells and a metal-programmable revision, so that later fixes can be
made in metal alone, and the shipped layout is the first such change, metal
revision 1 on base revision 1.

![Floorplan of the routed layout, with the spare groups](doc/layout.png)

**Release 1.2** is commit 3e3e937; later commits change documents and records
only. The figures below come from run release-1.2 (`runs/release-1.2.rst`).
`make signoff` was started in a fresh clone of commit a78e82a with an empty
build folder. It built the base layout and signed it off at both grades
(levels `l1pf` and `l1pf_1ghz`, SIGNOFF PASS), made metal revision 1, and
the first sign-off of metal revision 1 failed two checks. Commit 3e3e937
corrected metal revision 1 and changed none of the base's inputs, and the
rest of `make signoff` ran in that clone at 3e3e937: SIGNOFF PASS at both
levels of metal revision 1 (`l1pf_eco1` and `l1pf_1ghz_eco1`), every check
of the project's own passing, and the hand-off views. `signoff run
--release` then passed for both levels of metal revision 1 on that build.
Release 1.1 (commit cc5614f) and release 1.0 (commit 468a745) stay buildable
from their commits, as that record says. `signoff/pending` is empty.

## Targets and results

Macro timing and power rest on typical-only macro views and on the
specification's macro power estimates, so the IR drop, the power and the
slack of paths through the macros are estimates.

| Target | Limit | 900 MHz, metal revision 1 (`l1pf_eco1`) | 1.0 GHz, metal revision 1 (`l1pf_1ghz_eco1`) | Base (`l1pf`, `l1pf_1ghz`) | Status |
|---|---|---|---|---|---|
| core_clk setup at SS with 5% OCV, 33 ps uncertainty | 1.111 ns and 1.0 ns | +144.1 ps, TNS 0 | +33.1 ps, TNS 0 | +144.1 ps and +33.1 ps | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +16.6 / +13.8 / +7.8 ps | the same | +16.3 / +13.8 / +7.8 ps | met |
| port budgets (LSU and probe 500 ps in, L1 445 ps out, L2 610 ps, APB 5 ns) | as specified | constraint and slack checks pass | constraint and slack checks pass | pass | met |
| SLVT share | at most 28% | 3.6% of the routed cells (`make vt-final`) | the same layout | the same | met |
| signal layers M1 to M7, supply on M8 and M9 | as specified | routing check passes | routing check passes | pass | met |
| utilization at the floorplan, 3:2 outline | 56% | 55.5% (`make place-check`), 59.0% after routing | the same layout | the same | met |
| outline, die area, width and height | 23,543 um2, 187.92 x 125.28 um | 187.92 x 125.28 um | the same | the same | met |
| pins and supply pins as in release 1.1 (`make handoff-compare`) | equal | 0 differences | the same layout | the same | met |
| static IR drop per rail at SS | 3% and 2.25% | 1.59% VDD, 1.83% VSS | 1.77% VDD, 2.04% VSS | 1.59% VDD, 1.83% VSS; 1.77% VDD, 2.04% VSS | met (estimate) |
| power on the workload at SS | none | 107.1 mW | 119.0 mW | 107.2 mW and 118.9 mW | estimate |
| train_rate | at least 1.00 | 1.00 | 1.00 | 1.00 | met |
| line_rate, fills and hits waiting | at least 0.50 | 0.51 | 0.51 | 0.51 | met |
| drain_rate, hits alone | at least 0.50 | 0.50 | 0.50 | 0.50 | met |
| fill_rate, fills alone | at least 0.50 | 0.50 | 0.50 | 0.50 | met |
| request_rate, eight streams | one request per cycle | 1.00 | 1.00 | 1.00 | met |
| probe_to_data_cycles | at most 6 | 5 | 5 | 5 | met |
| workload identical with the withdrawn shape (`make withdrawn-compare`) | every output, every cycle | 20,901 cycles identical on the base RTL | the same | the same | met |
| no withdrawn shape in the platform copy, netlists or layouts (`make release-check`) | none | none | the same | none | met |
| router markers, judged DRC markers, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | met |
| mutants caught, all and control | 85% and 70% | 93.3% and 100% (patched RTL) | the same | 96.7% and 100% | met |
| line and branch coverage | 90% | 99.8% and 99.1% (patched RTL) | the same | 99.8% and 99.1% | met |
| logic cells after synthesis | at most 72,000 | 34,405 (reference netlist) | the same | 34,469 | met |
| cells added, removed, moved or resized by the metal change | none | 0, 0, 0, 0 | 0, 0, 0, 0 | - | met |
| nets routed again by the metal change | at most the 43 that its list touches | 42 | 42 | - | met |
| spare cells (`make spares-final`) | about 1.5% of placed cells, a group within about 15 um | 690, 1.59%, farthest logic cell 14.5 um from a group | the same | the same | met |
| every macro clocked ahead of its registers at SS and FF (`make report-macro-clocks`) | ahead; data macro 0 at least 3.9 ps at FF | data macro 0 27.0 ps ahead at FF, least 5.5 ps | the same tree | the same | met |

The plan's size of about 50,000 cells was an estimate made before synthesis.
The sizing run corrected it to 35,538 logic cells at 24 streams, the top of
the accepted range, and no logic was added to reach the estimate.

## Closed and open

Closed in release 1.2: spare cell groups over the standard-cell area and a
metal-programmable REVISION register in the base layers (findings H1, E1,
E2, E5), the route stage's thread setting (H4), the grid warning over the
inter-warp table (H5), and the first metal-only change on the base (E3,
E4): the scan outputs are held at 0 outside shift (H2) and the quiet period
after a core reset is 1,152 cycles (H3), so one L2 that meets release 1.1's
900 MHz bound serves both grades. Data macro 0, 3.9 ps ahead of its
registers at FF in release 1.1, is now 27.0 ps ahead.

Still open, each listed with its figures in the run records:

- Hold cells are 11% of the placed cells, most on scan shift links at FF
  (4,692 of 43,421), left for an area and power recovery job (H6).
- The macro power and the typical-only macro views are estimates until
  measured views replace them.
- The GDS holds the 14 macros as empty cells, since the platform has no macro
  layout. The integrator merges them.
- One mutant survives in the base's draw, a throttle count's saturation
  that no single stream reaches in an epoch; the patched copy's draw leaves
  that one and the reset value of an invalid stream's count of lines ahead,
  which no output can show.
- The base layout (metal revision 0) is not shipped; its scan outputs follow
  the chain tails in functional mode.
- The release run is not one uninterrupted `make signoff` of 3e3e937 from an
  empty build folder: its base part ran at a78e82a, whose base inputs are
  the same, and its metal revision part at 3e3e937 (`runs/release-1.2.rst`).

## Building

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. `build/` holds every result and may be a
link to a folder elsewhere.

- `make ci` is the test command, and `.ci/run` calls it: sign-off's lock,
  design, bench, mutant and coverage checks of the base and the design and
  bench checks of the trial metal change's patched copy, side by side, the
  failing cases of every project check, the layout through detailed
  placement with its floorplan, spare, revision, flavour and flow checks,
  equivalence of the placed netlist with the RTL, sign-off's early checks of
  all three levels on the placed layout, the scan shift and reset simulations in both modes, and
  the comparison with the withdrawn shape. Its last line counts the steps
  that passed and failed.
- `make route` builds the base's routed layout and GDS. The clock trees,
  routing and fill are followed by an ECO pass on the extracted routes,
  which times setup at SS and hold at SS, TT and FF, repairs what still
  fails and changes nothing where timing is met. The spare cells are checked
  against their record after every stage.
- `make eco` makes the trial metal change on the base's routed database,
  which sets metal revision bit 0 and is never shipped: it applies
  `eco/trial.connections`, routes only the changed nets with every other net
  held, splices them into the base's DEF, compares the result with the base
  and writes `build/trial/pnr/eco_report.txt`. `make eco-source` and
  `make eco-synth` apply `eco/trial.patch` to a copy of the sources and
  synthesize the reference netlist, and `make connection-nets` holds the
  bound on nets routed again in `signoff/l1pf_metal_trial.toml` to the list.
- `make signoff` builds everything from a clean checkout, runs the whole
  sign-off of both base levels, makes the trial metal change and runs the
  whole sign-off of its level `l1pf_metal_trial`, then the project's own
  checks, those of the trial's netlists among them, and the hand-off views
  of the base. The hand-off step builds release 1.1 from its commit in a
  clone under `build/rel11` (`make release-1.1-lef`) to compare the
  abstracts.
- `make pictures` draws the floorplan pictures in `doc/` from the base's
  routed layout, with the spare groups.
- `make report-groups` and `make report-macro-clocks` time the path groups of
  the 1.0 GHz review and each macro's clock lead on a layout and sign-off's
  extraction of it. `make ir-estimate` estimates the static drop in seconds.
- `make hold-cells`, `make hold-gap` and `make power-groups` class a routed
  layout's hold cells by what they pad, compare each stage's hold slack per
  endpoint with sign-off's FF extraction, and group sign-off's instance
  power (HOLD_PNR, HOLD_SIGNOFF and POWER_SIGNOFF name the layout and the
  sign-off runs; record hold-1.2).
- `make handoff` writes the hand-off views of the base into
  `build/handoff` and checks them against each other: `l1pf.gds`,
  `l1pf.lef`, the netlists `l1pf.v` and `l1pf_physical.v`, the timing models
  `l1pf_SS.lib`, `l1pf_TT.lib` and `l1pf_FF.lib`, the parasitics of each
  corner, the constraints of each grade (`l1pf_func.sdc` and
  `l1pf_shift.sdc` at 900 MHz, `l1pf_1ghz_func.sdc` and
  `l1pf_1ghz_shift.sdc` at 1.0 GHz), the spare list `l1pf_spares.txt` and
  the scan chain definitions `l1pf_scan_chains.txt` (each chain's clock,
  length, head, tail and order, written from the stitch record and traced
  again in `l1pf.v`). It then compares the abstract's outline and pins with
  release 1.1's.

## Documents

- `doc/specification.rst`, the design, its floorplan, clocking, budgets,
  spare cells and metal-only changes
- `doc/interface.rst`, ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`, the review findings and the runs that cover them
- `doc/integration.rst`, notes for the chip team
- `doc/handoff.rst`, the hand-off views, the rebank and the IR estimates
- `doc/floorplan.png`, a larger picture of the routed floorplan
- `runs/`, the table of runs and their records
