# l1pf

l1pf is the L1 stream prefetcher of a GPU shader core. It watches the warp
memory instructions that the LSU issues, learns strides per warp and across
warps, requests lines ahead of demand from the L2 and holds them in a
128-line prefetch buffer, which L1 misses probe. It is built flat on ASAP7
with an APB slave at 100 MHz (apb_clk): 24 streams, 34,387 logic cells after
synthesis (40,480 placed), and 14 SRAM macros, the data array on eight
fakeram_256x64 after the memory release withdrew the 256x128 shape. One
netlist and one layout serve two speed grades of core_clk, 900 MHz and
1.0 GHz, in release 1.0's outline and pins. The layout is base revision 2:
46 groups of spare cells and a metal-programmable revision in the base
layers, the scan outputs held at 0 outside shift, and the scan chains
stitched along the clock tree. A second layout of the same block,
`l1pf_w256`, puts the data array on two fakeram7_256x256 at 900 MHz with
the base's ports, outline, pins and supply pins (design file
`design_w256.json`, built with `make VARIANT=w256`). A third, `l1pf_compact`,
is base revision 2's design and macros on a die 19.6% smaller, 168.48 x
112.32 um, at 900 MHz, for a shader core that gives the prefetcher a smaller
slot (design file `design_compact.json`, built with `make VARIANT=compact`).

![Floorplan of the routed layout, with the spare groups](doc/layout.png)

**Release 1.5** is commit 0ca29e1. Later commits change documents,
records, comments and ci's early runs, not a built view. The figures below
come from run release-1.5 (`runs/release-1.5.rst`) unless a row names
another: one
uninterrupted `make signoff SIGNOFF_FLAGS=--record` of 0ca29e1 in a fresh
clone with an empty build folder built what the levels share one step at a
time (the platform copy, the tool versions, release 1.1's and the base's
abstracts, the three layouts and three trial metal changes), found base
revision 2 equal to release 1.3's digests and the wide layout equal to
release 1.4's, then ran the seven whole sign-offs and each layout's own
checks and hand-off views as lanes side by side. `signoff run --release`
then passed for `l1pf`, `l1pf_1ghz`, `l1pf_w256` and `l1pf_compact` on that
build. The trial changes (metal revision bit 0) prove that each layout takes
a metal-only change and are not shipped. Releases 1.4 (20200ca), 1.3
(3658704), 1.2 (3e3e937), 1.1 (cc5614f) and 1.0 (468a745) stay buildable
from their commits. `signoff/pending` is empty.

## Targets and results

Macro timing and power rest on typical-only macro views and on the
specification's macro power estimates, so the IR drop, the power and the
slack of paths through the macros are estimates. The base's two grades
share one netlist and layout; the wide and compact layouts have the 900 MHz
grade only, each closed at that period. The base's and the wide layout's
figures are those of releases 1.3 and 1.4, which release-1.5 gave again.

| Target | Limit | Base, 900 MHz (`l1pf`) | Base, 1.0 GHz (`l1pf_1ghz`) | Wide, 900 MHz (`l1pf_w256`) | Compact, 900 MHz (`l1pf_compact`) | Status |
|---|---|---|---|---|---|---|
| core_clk setup at SS with 5% OCV, 33 ps uncertainty | 1.111 ns and 1.0 ns | +127.8 ps, TNS 0 | +16.8 ps, TNS 0 | +49.2 ps, TNS 0 | +66.6 ps, TNS 0 | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +23.8 / +13.1 / +7.3 ps | the same | +26.8 / +16.5 / +8.9 ps | +25.3 / +17.0 / +8.3 ps | met |
| hold kept at FF for the shader core's flat timing | at least +5 ps | +7.3 ps | +7.3 ps | +8.9 ps | +8.3 ps | met |
| port budgets (LSU and probe 500 ps in, L1 445 ps out, L2 610 ps, APB 5 ns) | as specified | constraint and slack checks pass | the same | the same | the same | met |
| SLVT share | at most 28% | 3.4% of the routed cells (`make vt-final`) | the same layout | 0.9% | 1.1% | met |
| signal layers M1 to M7, supply on M8 and M9 | as specified | routing check passes | the same | routing check passes | routing check passes | met |
| starting utilization, 3:2 outline | 56% | 55.5% (`make place-check`), 58.0% after routing | the same layout | 55.7%, 58.0% after routing | 69.5%, 72.8% after routing: 70% by design, for the smaller slot | base and wide met; compact departs by design |
| outline, die area, width and height | base and wide: 23,543 um2, 187.92 x 125.28 um; compact: 18,924 um2, 168.48 x 112.32 um | 187.92 x 125.28 um | the same | the same | 168.48 x 112.32 um | met |
| pins and supply pins | equal to release 1.1's (`make handoff-compare`); the wide layout's to the base's; the compact layout's names, layers, edges and order to the base's (`make pin-compare-final`) | 0 differences | the same layout | 0 differences | 1,398 pins in the base's order | met |
| shipped base layers unchanged (`make base-digests`) | equal digests, tool versions and thread counts | equal to release 1.3's | the same layout | equal to release 1.4's | - (first release) | met |
| static IR drop per rail at SS | 3%, 2.25%, 2.34% and 2.34% | 1.59% VDD, 1.83% VSS | 1.77% VDD, 2.04% VSS | 1.74% VDD, 1.90% VSS | 1.72% VDD, 1.76% VSS | met (estimate) |
| power on the workload at SS | reported | 106.96 mW, standard cells 8.40 mW | 118.82 mW, standard cells 9.37 mW | 107.09 mW, standard cells 8.25 mW | 107.07 mW, standard cells 8.42 mW | estimate |
| train_rate | at least 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | met |
| line_rate, fills and hits waiting | at least 0.50 | 0.51 | 0.51 | 0.51 | 0.51 | met |
| drain_rate, hits alone | at least 0.50 | 0.50 | 0.50 | 0.50 | 0.50 | met |
| fill_rate, fills alone | at least 0.50 | 0.50 | 0.50 | 0.50 | 0.50 | met |
| request_rate, eight streams | one request per cycle | 1.00 | 1.00 | 1.00 | 1.00 | met |
| probe_to_data_cycles | at most 6 | 5 | 5 | 5 | 5 | met |
| workload identical with the withdrawn shape (`make withdrawn-compare`) | every output, every cycle | 21,261 cycles identical | the same RTL | 21,261 cycles identical | 21,261 cycles identical | met |
| no withdrawn shape in the platform copy, netlists or layouts (`make release-check`) | none | none | the same | none | none | met |
| router markers, judged DRC markers, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | met |
| mutants caught, all and control | 85% and 70% | 93.3% and 100%, both survivors proved unobservable (`make proofs`) | the same RTL | 93.3% and 100%, the same two survivors | 93.3% and 100% | met |
| line and branch coverage | 90% | 99.8% and 99.1% | the same RTL | 99.8% and 99.1% | 99.8% and 99.1% | met |
| logic cells after synthesis | at most 72,000 | 34,387 | the same netlist | 35,407 | 34,190 (the base's RTL at 1,111 ps: 34,316 cells) | met |
| spare cells (`make spares-final`) | about 1.5% of placed cells, a group within about 15 um | 690, 1.7%, farthest logic cell 14.4 um from a group | the same layout | 630 in 42 groups, 1.5%, 14.5 um | 480 in 32 groups, 1.2%, 16.8 um | met; the compact's macros leave room for 32 groups on the base's grid |
| every macro clocked ahead of its registers at SS and FF (`make report-macro-clocks`) | ahead | least 45.2 ps at SS and 23.3 ps at FF | the same tree | least 59.2 ps at SS and 28.6 ps at FF | least 59.0 ps at SS and 34.1 ps at FF (run compact-1) | met |
| hold cells (`make area-final`) | reported | 2,011 of 40,480 placed cells | the same layout | 1,776 of 41,011 | 2,604 of 40,904 | - |
| trial metal change: cells added, removed, moved or resized | none | 0, 0, 0, 0 (`l1pf_metal_trial`) | - | 0, 0, 0, 0 (`l1pf_w256_metal_trial`) | 0, 0, 0, 0 (`l1pf_compact_metal_trial`) | met |
| trial metal change: nets routed again | at most the 3 that its list touches | 1 | - | 1 | 1 | met |

The plan's size of about 50,000 cells was an estimate made before synthesis.
The sizing run corrected it to 35,538 logic cells at 24 streams, the top of
the accepted range, and no logic was added to reach the estimate.

## Closed and open

Closed in release 1.5 (records compact-1 and release-1.5): the compact
layout `l1pf_compact`, chosen by the define `L1PF_COMPACT` in its own design
file, with REVISION 0x0002_0100 (P5). Its floorplan follows a budget by
region and bus written in the specification and was judged at global route
against the base, with no overflow (N3); its pins keep the base's names,
layers, edges and order; its 24 feed points are centred on the core and its
rails held to 2.34% (P1); its hold margins were measured on its own first
layout; it takes a trial metal change. Its 70% starting utilization departs
from the requirements' 56% by design, since the smaller outline for the same
netlist is its purpose; the base keeps 56% at both grades, as the wide
layout does (P2). The wide layout is compared with release 1.4's digests in
every `make signoff` and its synthesized netlist in every ci run (N2), and
both digest records hold the thread counts of synthesis, layout and metal
stages, which every build keeps (P4). `make signoff` builds what the levels
share once and runs the sign-offs and checks as lanes (N1, P3). The square
die is a failing case of the floorplan check (N5).

Still open, each listed with its figures in the run records:

- Setup at 1.0 GHz is +16.8 ps, against release 1.2's +33.1 ps, on the
  event counters' carry chains, which synthesis made longer (L2). The base
  does not change in this release.
- The base's own target of at most 2,000 hold cells from release 1.3 stays
  missed by 11 (2,011). Clocking the `lsu_addr` registers ahead of the mean
  (L1, M5, N4) was tried on the compact layout and raised its hold cells
  from 2,604 to 2,750, those on the `lsu_addr` paths from 260 to 359, so it
  is not kept; the compact layout's probable cause, the derates on the
  unshared clock path to the port budgets' reference register, was reasoned
  and not traced.
- The compact layout carries 593 more hold cells than the base (2,604), in
  the data array's register-to-register paths and on the `l1_fill_data`
  outputs, and more data bus wire than its budget (write data 7,476 um
  against 1,395 um, read data 36,848 um against 28,485 um), because its
  denser channels keep the registers farther from the macro pins. Both are
  reported, not targets.
- The macro power and the typical-only macro views are estimates until
  measured views replace them.
- The GDS of each layout holds its macros as empty cells, since the platform
  has no macro layout. The integrator merges them.
- Survivor 1's proof joins two property proofs by an argument written in
  the proof file, which is not itself machine-checked (record proofs-1, L5).
  The wide and compact layouts' mutants leave the same two survivors, in
  modules that their defines do not touch; `make proofs` was not run again
  for them.
- The wide layout's buses are longer than the base's (55,254 um against
  37,273 um of routed wire), since the north registers stand at the two
  macro walls.

## Building

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. `build/` holds every result and may be a
link to a folder elsewhere.

- `make ci` is the test command, and `.ci/run` calls it: sign-off's lock,
  design, bench, mutant and coverage checks of the three layouts and the
  design and bench checks of the three trial metal changes' patched copies
  and of the 1.0 GHz level, seven runs side by side, the failing cases of
  every project check, the synthesized netlists of the base and the wide
  layout against their digests, and for each layout the layout through
  detailed placement with its floorplan, spare, revision, flavour and flow
  checks (and for the compact layout the pin comparison with the base),
  equivalence of the placed netlist with the RTL, sign-off's early checks of
  its levels on the placed layout, the scan shift and reset simulations and
  the comparison with the withdrawn shape. A layout's early runs go to the
  background at 4 cores each (`EARLY_CORES`) beside the next layout's steps,
  and their logs are printed when they are collected at the end. Its last
  line counts the steps that passed and failed.
- `make VARIANT=w256 TARGET` builds or checks the wide layout in
  `build/w256`, from `design_w256.json`, `constraints/w256/` and
  `flow/w256/` over the shared files, and `make VARIANT=compact TARGET` the
  compact layout in `build/compact`, from `design_compact.json` and
  `flow/compact/`; every target below takes them.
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
- `make signoff` builds everything from a clean checkout. First, one step
  at a time at 8 threads for synthesis and layout and 4 for the metal
  stages: the platform copy, the tool versions, release 1.1's abstract
  (built from cc5614f in a clone under `build/rel11`), each layout to GDS
  with the base compared with release 1.3's digests and the wide layout
  with release 1.4's (`make base-digests`, records in `runs/`, written by
  `make digests-record`), each layout's trial metal change with its
  reference netlist, and the base's abstract. Then the seven whole
  sign-offs (`l1pf`, `l1pf_1ghz`, `l1pf_w256`, `l1pf_compact` and the three
  trials) and each layout's own checks and hand-off views (`make
  signoff-checks`) run as lanes, four at once at 4 cores each
  (`scripts/run_lanes.py`), and `build/lanes/lanes.txt` gives each lane's
  exit status, wall time and verdict and the peak memory. `make
  signoff-release` runs `signoff run --release` of the four shipped levels
  in the same way. `make signoff-layout VARIANT=...` runs one layout's
  levels and checks one after the other.
- `make pin-compare` and `make pin-compare-final` hold a layout's pins to
  the base's by name, layer, edge and order; `make base-synth-1111`
  synthesizes the base's RTL at the variants' period for comparisons of
  area.
- `make congestion` globally routes the placed design, prints the router's
  usage by layer and draws the congestion map.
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
- `make proofs` proves with sby that each mutant surviving sign-off's draw
  shows at no output, and `make proofs-fails` that the same proofs find two
  planted mutants (record proofs-1). Both stay outside CI.
- `make scan-order` holds the routed chains to the walk of the clock tree.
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
- `doc/floorplan.png`, a larger picture of the routed floorplan,
  `doc/layout_w256.png`, `doc/floorplan_w256.png` and
  `doc/congestion_w256.png` for the wide layout, and
  `doc/layout_compact.png`, `doc/floorplan_compact.png` and
  `doc/congestion_compact.png` for the compact layout
- `runs/`, the table of runs and their records
