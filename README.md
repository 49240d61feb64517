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
`design_w256.json`, built with `make VARIANT=w256`).

![Floorplan of the routed layout, with the spare groups](doc/layout.png)

**Release 1.4** is commit 20200ca. Later commits change documents and
records, and keep the tool versions in the base's digest record as the
sha256 of their text, so that no file outside `tools/` names the tools; the
comparison is the same and passes on this build. The figures below come from run release-1.4
(`runs/release-1.4.rst`): one uninterrupted `make signoff` of 20200ca in a
fresh clone with an empty build folder built base revision 2 and found it
equal to release 1.3's digests (netlists, routed DEF, GDS and tool
versions), signed it off at both grades (levels `l1pf` and `l1pf_1ghz`),
made the trial metal change on it (`l1pf_metal_trial`), built the wide
layout and signed it off (`l1pf_w256`) with its own trial metal change
(`l1pf_w256_metal_trial`), all five SIGNOFF PASS, and ran every check of
the project's own and the hand-off views of both layouts. `signoff run
--release` then passed for `l1pf`, `l1pf_1ghz` and `l1pf_w256` on that
build. The trial changes (metal revision bit 0) prove that each layout takes
a metal-only change and are not shipped. Releases 1.3 (3658704), 1.2
(3e3e937), 1.1 (cc5614f) and 1.0 (468a745) stay buildable from their
commits. `signoff/pending` is empty.

## Targets and results

Macro timing and power rest on typical-only macro views and on the
specification's macro power estimates, so the IR drop, the power and the
slack of paths through the macros are estimates. The base's two grades
share one netlist and layout; the wide layout has the 900 MHz grade only,
closed at that period.

| Target | Limit | Base, 900 MHz (`l1pf`) | Base, 1.0 GHz (`l1pf_1ghz`) | Wide, 900 MHz (`l1pf_w256`) | Status |
|---|---|---|---|---|---|
| core_clk setup at SS with 5% OCV, 33 ps uncertainty | 1.111 ns and 1.0 ns | +127.8 ps, TNS 0 | +16.8 ps, TNS 0 | +49.2 ps, TNS 0 | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +23.8 / +13.1 / +7.3 ps | the same | +26.8 / +16.5 / +8.9 ps | met |
| hold kept at FF for the shader core's flat timing | at least +5 ps | +7.3 ps | +7.3 ps | +8.9 ps | met |
| port budgets (LSU and probe 500 ps in, L1 445 ps out, L2 610 ps, APB 5 ns) | as specified | constraint and slack checks pass | the same | the same | met |
| SLVT share | at most 28% | 3.4% of the routed cells (`make vt-final`) | the same layout | 0.9% | met |
| signal layers M1 to M7, supply on M8 and M9 | as specified | routing check passes | the same | routing check passes | met |
| utilization at the floorplan, 3:2 outline | 56% | 55.5% (`make place-check`), 58.0% after routing | the same layout | 55.7%, 58.0% after routing | met |
| outline, die area, width and height | 23,543 um2, 187.92 x 125.28 um | 187.92 x 125.28 um | the same | the same | met |
| pins and supply pins (`make handoff-compare`) | equal to release 1.1's, and for the wide layout to the base's | 0 differences | the same layout | 0 differences | met |
| base layers as shipped in release 1.3 (`make base-digests`) | equal digests and tool versions | equal | the same layout | - | met |
| static IR drop per rail at SS | 3%, 2.25% and 2.34% | 1.59% VDD, 1.83% VSS | 1.77% VDD, 2.04% VSS | 1.74% VDD, 1.90% VSS | met (estimate) |
| power on the workload at SS | reported | 106.96 mW, standard cells 8.40 mW | 118.82 mW, standard cells 9.37 mW | 107.09 mW, standard cells 8.25 mW | estimate |
| train_rate | at least 1.00 | 1.00 | 1.00 | 1.00 | met |
| line_rate, fills and hits waiting | at least 0.50 | 0.51 | 0.51 | 0.51 | met |
| drain_rate, hits alone | at least 0.50 | 0.50 | 0.50 | 0.50 | met |
| fill_rate, fills alone | at least 0.50 | 0.50 | 0.50 | 0.50 | met |
| request_rate, eight streams | one request per cycle | 1.00 | 1.00 | 1.00 | met |
| probe_to_data_cycles | at most 6 | 5 | 5 | 5 | met |
| workload identical with the withdrawn shape (`make withdrawn-compare`) | every output, every cycle | 21,261 cycles identical | the same RTL | 21,261 cycles identical | met |
| no withdrawn shape in the platform copy, netlists or layouts (`make release-check`) | none | none | the same | none | met |
| router markers, judged DRC markers, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | met |
| mutants caught, all and control | 85% and 70% | 93.3% and 100%, both survivors proved unobservable (`make proofs`) | the same RTL | 93.3% and 100%, the same two survivors | met |
| line and branch coverage | 90% | 99.8% and 99.1% | the same RTL | 99.8% and 99.1% | met |
| logic cells after synthesis | at most 72,000 | 34,387 | the same netlist | 35,407 | met |
| spare cells (`make spares-final`) | about 1.5% of placed cells, a group within about 15 um | 690, 1.7%, farthest logic cell 14.4 um from a group | the same layout | 630 in 42 groups, 1.5%, 14.5 um | met |
| every macro clocked ahead of its registers at SS and FF (`make report-macro-clocks`) | ahead | least 45.2 ps at SS and 23.3 ps at FF | the same tree | least 59.2 ps at SS and 28.6 ps at FF | met |
| hold cells (`make area-final`) | reported | 2,011 of 40,480 placed cells | the same layout | 1,776 of 41,011 | - |
| trial metal change: cells added, removed, moved or resized | none | 0, 0, 0, 0 (`l1pf_metal_trial`) | - | 0, 0, 0, 0 (`l1pf_w256_metal_trial`) | met |
| trial metal change: nets routed again | at most the 3 that its list touches | 1 | - | 1 | met |

The plan's size of about 50,000 cells was an estimate made before synthesis.
The sizing run corrected it to 35,538 logic cells at 24 streams, the top of
the accepted range, and no logic was added to reach the estimate.

## Closed and open

Closed in release 1.4 (records w256-1 and release-1.4): the wide layout
`l1pf_w256` on two 256x256 data macros, chosen by the define `L1PF_W256` in
its own design file (M1), with REVISION 0x0001_0100 and its layout variant
field. Its pin walls stand back to back, chosen from a track budget and
judged at global route against facing walls. It keeps the base's outline,
pins, supply pins and feed points, signs off at 900 MHz with its rails held
to 2.34% and its macros charged as the base's (M2), and takes a trial metal
change (M4). Its hold margins were measured on its own first layout (L4).
Base revision 2 is compared with release 1.3's recorded digests in every
`make signoff` and its synthesized netlist in every ci run (L3, M3).

Still open, each listed with its figures in the run records:

- Setup at 1.0 GHz is +16.8 ps, against release 1.2's +33.1 ps, on the
  event counters' carry chains, which synthesis made longer (L2). The base
  does not change in this release.
- The base's own target of at most 2,000 hold cells from release 1.3 stays
  missed by 11 (2,011). Clocking input registers ahead of the mean (L1, M5)
  was allowed in the wide layout's settings and not tried, since its hold
  closed at +8.9 ps at FF with 1,776 hold cells; 1,499 of them pad input
  ports.
- The macro power and the typical-only macro views are estimates until
  measured views replace them.
- The GDS of each layout holds its macros as empty cells, since the platform
  has no macro layout. The integrator merges them.
- Survivor 1's proof joins two property proofs by an argument written in
  the proof file, which is not itself machine-checked (record proofs-1, L5).
  The wide layout's mutants leave the same two survivors, in modules that
  its define does not touch.
- The wide layout's buses are longer than the base's (55,254 um against
  37,273 um of routed wire), since the north registers stand at the two
  macro walls.

## Building

The project needs the installed tools named in `tools/README.rst`, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. `build/` holds every result and may be a
link to a folder elsewhere.

- `make ci` is the test command, and `.ci/run` calls it (about 20 minutes):
  sign-off's lock, design, bench, mutant and coverage checks of both
  layouts and the design and bench checks of both trial metal changes'
  patched copies, five runs side by side, the failing cases of every
  project check, the base's synthesized netlist against release 1.3's
  digest, and for each layout the layout through detailed placement with
  its floorplan, spare, revision, flavour and flow checks, equivalence of
  the placed netlist with the RTL, sign-off's early checks of its levels on
  the placed layout, the scan shift and reset simulations and the
  comparison with the withdrawn shape. Its last line counts the steps that
  passed and failed.
- `make VARIANT=w256 TARGET` builds or checks the wide layout in
  `build/w256`, from `design_w256.json`, `constraints/w256/` and
  `flow/w256/` over the shared files; every target below takes it.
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
- `make signoff` builds everything from a clean checkout. It compares the
  base's synthesized and final netlists, routed DEF and GDS with release
  1.3's digests (`make base-digests`, recorded in
  `runs/release-1.3-digests.txt` by `make base-digests-record` from a build
  of 3658704) and stops on a difference or other tool versions. It then runs
  the whole sign-off of both base levels, makes the trial metal change and
  runs the whole sign-off of `l1pf_metal_trial`, the project's own checks
  and the hand-off views of the base, and does the same for the wide layout
  (`l1pf_w256`, `l1pf_w256_metal_trial`). The base's hand-off step builds
  release 1.1 from its commit in a clone under `build/rel11`
  (`make release-1.1-lef`) to compare the abstracts; the wide layout's
  abstract is compared with the base's.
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
- `doc/floorplan.png`, a larger picture of the routed floorplan, and
  `doc/layout_w256.png`, `doc/floorplan_w256.png` and
  `doc/congestion_w256.png` for the wide layout
- `runs/`, the table of runs and their records
