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
112.32 um, for a shader core that gives the prefetcher a smaller slot
(design files `design_compact.json` and `design_compact_1ghz.json`, built
with `make VARIANT=compact`). Its revision 2 is closed at 1.0 GHz and serves
both grades from one layout, in revision 1's outline, pins and feed points.

![Floorplan of the routed layout, with the spare groups](doc/layout.png)

**Release 1.6** is commit e8aeef3. It changes only the compact layout, now
revision 2 (REVISION 0x0002_0200) at both grades; the base and the wide
layout are release 1.5's and equal their digests. One `make signoff` of
e8aeef3 in a fresh clone (run release-1.6, `runs/release-1.6.rst`, 2 hours
48 minutes) gave SIGNOFF PASS at all eight levels, `l1pf`, `l1pf_1ghz`,
`l1pf_metal_trial`, `l1pf_w256`, `l1pf_w256_metal_trial`, `l1pf_compact`,
`l1pf_compact_1ghz` and `l1pf_compact_metal_trial`, with the release bars
passed at the five release levels and every own check and hand-off view of
the three layouts passed.

Commits 124a3db and 4b2cc9e follow the release and change no layout. The
first corrects the interface specification in five places (V1 to V5), and
the second holds every level to +7 ps of hold at FF in both modes with a
sign-off goal (V6). One `make signoff` of 4b2cc9e in a fresh clone (run
signoff-6, `runs/signoff-6.rst`) gave SIGNOFF PASS at all eight levels with
the goal passed, the release bars at the five release levels, the base and
the wide layout equal to their digests, the compact's routed DEF equal to
release 1.6's and every own check and hand-off view passed. The figures
below come from that run and equal those of run release-1.6, except the macro clock leads (`make report-macro-clocks`) and
the mutant proofs (`make proofs`), which it does not run: they come from
the records named in `runs/runs.rst` on the same layouts and RTL. The trial
changes (metal revision bit 0)
prove that each layout takes a metal-only change and are not shipped.
Releases 1.5 (0ca29e1), 1.4 (20200ca), 1.3 (3658704), 1.2 (3e3e937), 1.1
(cc5614f) and 1.0 (468a745) stay buildable from their commits.
`signoff/pending` is empty.

## Targets and results

Macro timing and power rest on typical-only macro views and on the
specification's macro power estimates, so the IR drop, the power and the
slack of paths through the macros are estimates. The base's and the compact
layout's two grades each share one netlist and layout; the wide layout has
the 900 MHz grade only, closed at that period.

| Target | Limit | Base, 900 MHz (`l1pf`) | Base, 1.0 GHz (`l1pf_1ghz`) | Wide, 900 MHz (`l1pf_w256`) | Compact, 900 MHz (`l1pf_compact`) | Compact, 1.0 GHz (`l1pf_compact_1ghz`) | Status |
|---|---|---|---|---|---|---|---|
| sign-off run that gave the figures | SIGNOFF PASS | signoff-6, release bars passed | signoff-6, release bars passed | signoff-6, release bars passed | signoff-6, release bars passed | signoff-6, release bars passed | met |
| core_clk setup at SS with 5% OCV, 33 ps uncertainty | 1.111 ns and 1.0 ns | +127.8 ps, TNS 0 | +16.8 ps, TNS 0 | +49.2 ps, TNS 0 | +165.1 ps, TNS 0 | +54.1 ps, TNS 0 | met |
| hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +23.8 / +13.1 / +7.3 ps | the same | +26.8 / +16.5 / +8.9 ps | +26.7 / +16.5 / +8.3 ps | the same | met |
| hold kept at FF for the shader core's flat timing, both modes | at least +7 ps, every layout (a sign-off goal at every level) | +7.3 ps | +7.3 ps | +8.9 ps | +8.3 ps | +8.3 ps | met |
| port budgets (LSU and probe 500 ps in, L1 445 ps out, L2 610 ps, APB 5 ns) | as specified | constraint and slack checks pass | the same | the same | the same | the same | met |
| SLVT share | at most 28% | 3.4% of the routed cells (`make vt-final`) | the same layout | 0.9% | 5.0% | the same layout | met |
| signal layers M1 to M7, supply on M8 and M9 | as specified | routing check passes | the same | routing check passes | routing check passes | the same | met |
| starting utilization, 3:2 outline | 56% | 55.5% (`make place-check`), 58.0% after routing | the same layout | 55.7%, 58.0% after routing | 69.6%, 73.1% after routing: 70% by design, for the smaller slot | the same layout | base and wide met; compact departs by design |
| outline, die area, width and height | base and wide: 23,543 um2, 187.92 x 125.28 um; compact: 18,924 um2, 168.48 x 112.32 um | 187.92 x 125.28 um | the same | the same | 168.48 x 112.32 um | the same | met |
| pins and supply pins | equal to release 1.1's (`make handoff-compare`); the wide layout's to the base's; the compact layout's to release 1.5's compact abstract, feed points too | 0 differences | the same layout | 0 differences | 0 differences, feed points equal | the same layout | met |
| shipped base layers unchanged (`make base-digests`) | equal digests, tool versions and thread counts | equal to release 1.3's | the same layout | equal to release 1.4's | revision 2, new; revision 1 recorded (`runs/release-1.5-compact-digests.txt`) | the same | met |
| static IR drop per rail at SS | 3%, 2.25%, 2.34%, 2.34% and 2.25% | 1.59% VDD, 1.83% VSS | 1.77% VDD, 2.04% VSS | 1.74% VDD, 1.90% VSS | 1.72% VDD, 1.76% VSS | 1.91% VDD, 1.95% VSS | met (estimate) |
| power on the workload at SS | reported | 106.96 mW, standard cells 8.40 mW | 118.82 mW, standard cells 9.37 mW | 107.09 mW, standard cells 8.25 mW | 107.28 mW, standard cells 8.65 mW | 119.18 mW, standard cells 9.65 mW | estimate |
| train_rate | at least 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | met |
| line_rate, fills and hits waiting | at least 0.50 | 0.51 | 0.51 | 0.51 | 0.51 | 0.51 | met |
| drain_rate, hits alone | at least 0.50 | 0.50 | 0.50 | 0.50 | 0.50 | 0.50 | met |
| fill_rate, fills alone | at least 0.50 | 0.50 | 0.50 | 0.50 | 0.50 | 0.50 | met |
| request_rate, eight streams | one request per cycle | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 | met |
| probe_to_data_cycles | at most 6 | 5 | 5 | 5 | 5 | 5 | met |
| workload identical with the withdrawn shape (`make withdrawn-compare`) | every output, every cycle | 21,261 cycles identical | the same RTL | 21,261 cycles identical | 21,261 cycles identical | the same RTL | met |
| no withdrawn shape in the platform copy, netlists or layouts (`make release-check`) | none | none | the same | none | none | the same | met |
| router markers, judged DRC markers, LVS | none | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass | the same layout | met |
| mutants caught, all and control | 85% and 70% | 93.3% and 100%, both survivors proved unobservable (`make proofs`) | the same RTL | 93.3% and 100%, the same two survivors | 93.3% and 100% | the same RTL | met |
| line and branch coverage | 90% | 99.8% and 99.1% | the same RTL | 99.8% and 99.1% | 99.8% and 99.1% | the same RTL | met |
| logic cells after synthesis | at most 72,000 | 34,387 | the same netlist | 35,407 | 34,383 (synthesized at 1,000 ps) | the same netlist | met |
| spare cells (`make spares-final`) | about 1.5% of placed cells, a group within about 15 um | 690, 1.7%, farthest logic cell 14.4 um from a group | the same layout | 630 in 42 groups, 1.5%, 14.5 um | 480 in 32 groups, 1.2%, 17.0 um | the same layout | met; the compact's macros leave room for 32 groups on the base's grid |
| every macro clocked ahead of its registers at SS and FF (`make report-macro-clocks`) | ahead | least 45.2 ps at SS and 23.3 ps at FF | the same tree | least 59.2 ps at SS and 28.6 ps at FF | least 53.5 ps at SS and 30.3 ps at FF | the same tree | met |
| hold cells (`make area-final`) | reported | 2,011 of 40,480 placed cells | the same layout | 1,776 of 41,011 | 2,573 of 41,332 | the same layout | - |
| trial metal change: cells added, removed, moved or resized | none | 0, 0, 0, 0 (`l1pf_metal_trial`) | - | 0, 0, 0, 0 (`l1pf_w256_metal_trial`) | 0, 0, 0, 0 (`l1pf_compact_metal_trial`) | - | met |
| trial metal change: nets routed again | at most the 3 that its list touches | 1 | - | 1 | 1 | - | met |

The plan's size of about 50,000 cells was an estimate made before synthesis.
The sizing run corrected it to 35,538 logic cells at 24 streams, the top of
the accepted range, and no logic was added to reach the estimate.

## Closed and open

Closed for release 1.6 (records compact-2, release-1.6): compact revision 2,
REVISION 0x0002_0200, synthesized and laid out at 1,000 ps, signs off at
900 MHz and 1.0 GHz from one layout (T3), keeps at least +7 ps of hold at FF
(U1) and drops into revision 1's place: its abstract and feed points equal
release 1.5's compact abstract, built from 0ca29e1 in a clone whose layout
equals release 1.5's recorded digests, in every `make signoff`. Revision 1's
593 added hold cells were traced path by path to the clock tree above the
data array's gates and to port buffers given a hold master (T1, T4), and the
tree stage now keeps those gate pairs on one net. Each level is signed off
once a release, the release levels with their bars, in three lanes at 5
threads (T2, U2, U5): the release run took 2 hours 48 minutes from the
clone to the last verdict (run release-1.6).

Closed after release 1.6 (design review V1 to V6, record signoff-6): the
interface specification states what the design does at edge k+1 of a core
reset on `l1_fill_data`, for counter 11, at the ends of the line space and
for a counter read waiting when STATUS bit 0 rises, and gives 80 ns from the
end of either reset for the configuration to reach the core. Every layout
keeps at least +7 ps of hold at FF, and a goal holds every level to it.

Still open, each listed with its figures in the run records:

- The stage hold settings of the base and the wide layout aim under the
  +7 ps at FF (5 ps plus each stage's measured gap) and stay as they are,
  since both layouts are compared with their digests. A later change made
  with them alone can end under +7 ps, and the goal then fails it.
- The 80 ns bound on the configuration after a reset (V4) is derived by a
  count of the handshake in the specification; no test measures it.
- Run signoff-6 took 3 hours 54 minutes, past the 3 hours 30 minutes
  allowed for a release run: its sign-off lanes took 62.8 to 79.3 minutes,
  against 45.7 to 53.2 in run release-1.6, and a fresh-clone CI run of
  819a7be took 1,605 s, past its 20 minutes. The cause was not measured.
- The specification's first floorplan budget for the compact layout was
  wrong on the tag compare and the read registers, and holding the
  placement to it with fences cost 42 to 82 ps of setup at placement on the
  tag array's state paths (run compact-2, attempts C, D and G). Revision 2
  places without guides, and the budget is corrected to its placement;
  its channels hold about 60% against the first budget's 44% and 49%, and
  its data macro write wire is 11,148 um against the base's 1,395 um.
  Reported, not targets.
- The compact layout carries 2,573 hold cells against the base's 2,011.
  What set off revision 1's 429 read-to-output hold cells in the route
  stage, which show +15.6 ps at FF without them, was not confirmed, since
  that stage's view after its setup repair is not saved. The rise of the
  `lsu_addr` hold cells under the input lead (T4) stays unexplained.
- Setup at 1.0 GHz on the base is +16.8 ps, against release 1.2's +33.1 ps,
  on the event counters' carry chains, which synthesis made longer (L2). The
  base does not change in this release.
- The base's own target of at most 2,000 hold cells from release 1.3 stays
  missed by 11 (2,011).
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
  and of the two 1.0 GHz levels, eight runs side by side, the failing cases of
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
- `make signoff` builds everything from a clean checkout. It starts only
  with 40 GB free under `build/` (`make signoff-disk`). First, one step
  at a time at 8 threads for synthesis and layout and 4 for the metal
  stages: the platform copy, the tool versions, release 1.1's abstract
  (built from cc5614f in a clone under `build/rel11`), release 1.5's compact
  abstract (built from 0ca29e1 in a clone under `build/compact/rel15`, whose
  layout is checked against `runs/release-1.5-compact-digests.txt`), each
  layout to GDS with the base compared with release 1.3's digests and the
  wide layout with release 1.4's (`make base-digests`, records in `runs/`,
  written by `make digests-record`), each layout's trial metal change with
  its reference netlist, and the base's abstract. Then the eight whole
  sign-offs (`l1pf`, `l1pf_1ghz`, `l1pf_w256`, `l1pf_compact`,
  `l1pf_compact_1ghz` and the three trials, each signed off once, the five
  release levels with `--release`) and each layout's own checks and
  hand-off views (`make signoff-checks`) run as lanes, three at once at 5
  cores each, 15 pinned threads at most (`scripts/run_lanes.py`), and
  `build/lanes/lanes.txt` gives each lane's exit status, wall time and
  verdict and the peak memory. `make signoff-record` writes the rows of the
  compact's three levels into `runs/signoff.csv` from whole `--record` runs
  of a release candidate, which the release bars then hold the release to.
  `make signoff-layout VARIANT=...` runs one layout's levels and checks one
  after the other.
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
  sign-off runs; record hold-1.2). `make hold-trace` traces each hold cell
  to the clock paths of its launch and capture registers, and `make
  hold-trace-summary TRACE_LAYOUTS=...` compares two layouts by route
  (record compact-2).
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
  release 1.1's. `make VARIANT=compact handoff` writes the compact layout's
  views alike, with the constraints of both its grades, and compares its
  abstract and feed points with release 1.5's compact abstract.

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
