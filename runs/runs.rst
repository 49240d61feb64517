Runs
====

One row for each run that reached a stage and decided something. Slacks are
in picoseconds at SS for setup and at the worst corner for hold. Area is the
standard-cell area (macros aside). A dash stands for a figure the run did not
produce. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-sizing
     - 96ed0c5
     - synthesis, 16, 20 and 24 streams
     - met (synthesis estimate)
     - -
     - -
     - -
     - -
     - sizing.rst
   * - place-16
     - 7ef941e
     - detailed placement, 16 streams
     - +99 / 0
     - +15 (SS, ideal clocks)
     - 6 edges over adjusted capacity, none over real capacity
     - -
     - 11,744
     - place-16.rst
   * - route-24
     - e6504be
     - GDS, 24 streams
     - +19 / 0 (sign-off extraction)
     - +8.9 (FF)
     - 0
     - 0 router markers
     - 13,002
     - route-24.rst
   * - signoff-1
     - e6504be
     - whole sign-off run
     - +19 / 0
     - +8.9 (FF)
     - 0
     - 0
     - 6,366 (sign-off's cell area, fill and taps aside)
     - signoff-1.rst
   * - mutants-2
     - 0c0e7cd
     - sign-off bench and mutants (29 of 30, 20 of 20)
     - -
     - -
     - -
     - -
     - -
     - bench-streams.rst
   * - grid-2
     - 397bd12
     - GDS, sign-off grid, power, ir, routing, drc and timing
     - +72 / 0
     - +1.2 (FF)
     - 0
     - 0
     - 6,336
     - grid-2.rst
   * - signoff-2
     - 397bd12
     - whole sign-off run, recorded
     - +72 / 0
     - +1.2 (FF)
     - 0
     - 0
     - 6,336
     - signoff-2.rst
   * - signoff-3
     - 19dfc02
     - make signoff from a clean checkout: SIGNOFF PASS
     - +72 / 0
     - +1.2 (FF)
     - 0
     - 0
     - 6,336
     - signoff-3.rst
   * - signoff-4
     - working tree after 33cf65a
     - whole sign-off run, three-entry queue: timing met, bench edited during the run
     - +23 / 0
     - +7.9 (FF)
     - 0
     - 0
     - 6,150
     - signoff-5.rst
   * - signoff-5
     - 87bca92
     - whole sign-off run, recorded: SIGNOFF PASS
     - +57 / 0
     - +8.5 (FF)
     - 78 edges at global route, 0 after detailed routing
     - 0
     - 6,212
     - signoff-5.rst
   * - release-1.0
     - 468a745
     - make signoff from a clean checkout and signoff run --release: SIGNOFF PASS in both
     - +57 / 0
     - +8.5 (FF)
     - 78 edges at global route, 0 after detailed routing
     - 0
     - 6,212
     - release-1.0.rst
   * - grid-3
     - working tree after 5c2fc69
     - GDS at 1.0 GHz, sign-off power, ir, grid, routing and drc
     - +36 / 0 (router, extracted)
     - +9.0 (FF, router)
     - 3,722 tracks at the first global routes, 0 after its iterations
     - 0 (drc on 50 of 247 windows)
     - 12,846 (router)
     - grid-3.rst
   * - eco-rel10-900
     - 40fded6
     - ECO stage on release 1.0's routed layout at 900 MHz: nothing to repair, nothing changed
     - +41 / 0 (stage's extraction)
     - +8.8 (FF, stage)
     - -
     - -
     - -
     - closure-1ghz.rst
   * - eco-rel10-1ghz
     - 40fded6
     - ECO stage on release 1.0's routed layout at 1.0 ns: 1,394 cells resized, 478 added
     - -69.8 / -4,162 before, -28.4 / -28.4 after (stage's extraction)
     - +8.8 (FF, stage)
     - -
     - 0 router markers
     - -
     - closure-1ghz.rst
   * - route-1ghz
     - 5c2fc69
     - GDS of the same RTL synthesized and laid out at 1.0 ns; sign-off timing checks at 1.0 GHz passed
     - +38.6 / 0 (1.0 GHz)
     - +8.2 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - closure-1ghz.rst
   * - signoff-1ghz-a
     - 0409207
     - whole sign-off of l1pf_1ghz with pins at release 1.0's places: failed ir (2.59% VSS) and record
     - +72.8 / 0 (1.0 GHz)
     - +8.0 (FF)
     - 0 at the end of global routing
     - 0
     - 6,172
     - closure-1ghz.rst
   * - signoff-6
     - 7fe9278
     - whole sign-off of both levels on one build, recorded: SIGNOFF PASS at both
     - +140.7 / 0 (900 MHz), +29.7 / 0 (1.0 GHz)
     - +8.5 (FF)
     - 0 at the end of global routing
     - 0
     - 6,172
     - closure-1ghz.rst
   * - release-1.1
     - cc5614f
     - make signoff from a clean checkout and signoff run --release at both levels: SIGNOFF PASS in all
     - +140.7 / 0 (900 MHz), +29.7 / 0 (1.0 GHz)
     - +8.5 (FF)
     - 0 at the end of global routing
     - 0
     - 6,172
     - release-1.1.rst
   * - base-1.2a
     - 5db0b2d
     - GDS with spare cells and the REVISION ties; sign-off's timing, routing and logic checks at 1.0 GHz passed, data macro 0 3.7 ps ahead at FF
     - +34.1 / 0 (1.0 GHz)
     - +8.4 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - base-1.2.rst
   * - cts-level4
     - working tree after 91934c8
     - GDS with a fourth level of tree nets offered to every macro clock buffer: rejected
     - +22.1 / 0 (1.0 GHz, flow's extraction)
     - +5.3 (FF, flow)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - base-1.2.rst
   * - metal-1a
     - ccfcea7
     - metal revision 1 on base-1.2a: scan_en inverted on chains 0 and 8, failed equivalence, scan shift and reset check
     - +27.3 / 0 (1.0 GHz, flow's extraction)
     - +8.7 (FF, flow)
     - -
     - 0 router markers
     - -
     - metal-1.rst
   * - signoff-7
     - 91934c8
     - whole sign-off of the base at 900 MHz: SIGNOFF PASS (the 1.0 GHz level's run was stopped for the release run)
     - +144.1 / 0 (900 MHz)
     - +7.8 (FF)
     - 0 at the end of global routing
     - 0
     - 6,307
     - base-1.2.rst
   * - release-1.2a
     - a78e82a
     - make signoff from a clean checkout: both base levels SIGNOFF PASS, metal revision 1 failed exceptions and cells_removed
     - +144.1 / 0 (900 MHz), +33.1 / 0 (1.0 GHz)
     - +7.8 (FF)
     - 0 at the end of global routing
     - 0
     - 6,307
     - metal-1.rst
   * - release-1.2
     - 3e3e937
     - the rest of make signoff in the same clone: metal revision 1 SIGNOFF PASS at both levels, own checks and hand-off views; signoff run --release of both (release record)
     - +144.1 / 0 (900 MHz), +33.1 / 0 (1.0 GHz)
     - +7.8 (FF)
     - 0 at the end of global routing
     - 0
     - 6,307
     - release-1.2.rst
   * - hold-1.2
     - ee52355
     - measurement on release 1.2's base layout and sign-off runs: hold cells by class, stage hold views against sign-off's FF extraction, power by group
     - -
     - +7.8 (FF, sign-off extraction)
     - -
     - -
     - -
     - hold-1.2.rst
   * - proofs-1
     - f815f27, proofs at 3c84a7a
     - sign-off mutants of base revision 2 (28 of 30, 20 of 20) and make proofs: both survivors proved unobservable
     - -
     - -
     - -
     - -
     - -
     - proofs-1.rst
   * - base-2a
     - 43d6578 with margins of 7 ps and macro leads of 30 ps at FF
     - GDS, sign-off slack at 1.0 GHz, hold classes and stage gaps: 2,499 hold cells, the gap that sets the margins
     - +57.5 / 0 (1.0 GHz)
     - +8.7 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - base-2.rst
   * - base-2b
     - 4675b94
     - GDS, sign-off slack at 1.0 GHz, hold classes: macro leads of 40 ps at FF, 2,011 hold cells
     - +16.8 / 0 (1.0 GHz)
     - +7.3 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - base-2.rst
   * - base-2c
     - 4675b94 with macro leads of 50 ps at FF
     - GDS, sign-off slack at 1.0 GHz, hold classes: 73 cells on macro inputs but 2,226 in all, not kept
     - +17.8 / 0 (1.0 GHz)
     - +7.3 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - base-2.rst
   * - release-1.3
     - 3658704
     - one make signoff of the commit in a fresh clone: base revision 2 SIGNOFF PASS at both levels, the trial metal change SIGNOFF PASS, own checks and hand-off views; signoff run --release of both levels (release record)
     - +127.8 / 0 (900 MHz), +16.8 / 0 (1.0 GHz)
     - +7.3 (FF)
     - 0 at the end of global routing
     - 0
     - 6,088
     - release-1.3.rst
   * - w256-1
     - 73d05f9 (margins recorded at 9b92fe4, same layout)
     - first layout of ``l1pf_w256`` to GDS, its whole sign-off (all checks passed but the record, which had no row for the new level), the trial change's make eco, hand-off views, hold gaps and classes
     - +49.2 / 0 (900 MHz)
     - +8.9 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - 6,137
     - w256-1.rst
   * - release-1.4
     - 20200ca
     - one make signoff of the commit in a fresh clone: the base equal to release 1.3's digests, SIGNOFF PASS at l1pf, l1pf_1ghz, l1pf_metal_trial, l1pf_w256 and l1pf_w256_metal_trial, own checks and hand-off views of both layouts; signoff run --release of l1pf, l1pf_1ghz and l1pf_w256 (release record)
     - +127.8 / 0 (900 MHz), +16.8 / 0 (1.0 GHz), +49.2 / 0 (wide)
     - +7.3 (FF), +8.9 (FF, wide)
     - 0 at the end of global routing
     - 0
     - 6,088 and 6,137
     - release-1.4.rst
   * - compact-1
     - ad35296 (sources taken in by 71e6be5 to ad35296, same layout)
     - first layout of ``l1pf_compact`` to GDS, judged at global route against the base, its whole sign-off (all checks passed but the record, which had no row for the new level), hold gaps, hold classes, power by group and bus wire
     - +66.6 / 0 (900 MHz)
     - +8.3 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - 6,114
     - compact-1.rst
   * - compact-1-lever
     - ad35296 with input_lead_ports lsu_addr* and a 10 ps lead, on the placement of compact-1
     - tree stage to GDS, sign-off slack and extraction, hold classes: 2,750 hold cells against 2,604, not kept
     - +70.6 / 0 (900 MHz)
     - +6.1 (FF)
     - 0 at the end of global routing
     - -
     - -
     - compact-1.rst
   * - release-1.5
     - 0ca29e1
     - one make signoff of the commit in a fresh clone: the shared builds one step at a time with the base equal to release 1.3's digests and the wide layout to release 1.4's, then seven whole sign-offs and three layouts' checks as lanes, SIGNOFF PASS at l1pf, l1pf_1ghz, l1pf_metal_trial, l1pf_w256, l1pf_w256_metal_trial, l1pf_compact and l1pf_compact_metal_trial, own checks and hand-off views of the three layouts; signoff run --release of l1pf, l1pf_1ghz, l1pf_w256 and l1pf_compact (release record)
     - +127.8 / 0 (900 MHz), +16.8 / 0 (1.0 GHz), +49.2 / 0 (wide), +66.6 / 0 (compact)
     - +7.3 (FF), +8.9 (FF, wide), +8.3 (FF, compact)
     - 0 at the end of global routing
     - 0
     - 6,088, 6,137 and 6,114
     - release-1.5.rst
   * - compact-2-rev1
     - 0ca29e1 (release 1.5's build), timed at 1,000 ps
     - revision 1's placed database (report_place.tcl) and its routed layout (sign-off's slack check with the 1.0 GHz limits): placement -102.0 ps, routed -44.4 ps at 1.0 ns; +9.0 and +66.6 ps at 1.111 ns
     - -44.4 / - (1.0 GHz)
     - +8.3 (FF)
     - -
     - -
     - 6,114
     - compact-2.rst
   * - compact-2-trace
     - 5f9dd0c on release 1.5's builds of revision 1 and the base
     - hold trace at FF and SS on sign-off's extraction: 593 added hold cells traced to the clock tree above the data array's gates and to port buffers given a hold master
     - -
     - -
     - -
     - -
     - -
     - compact-2.rst
   * - compact-2-A
     - 850f7e4 (revision 2, no guides, the base's hold margins)
     - synthesis at 1,000 ps to GDS, sign-off slack at both periods, hold gaps: the first routed layout of revision 2
     - +58.4 / 0 placed; +54.1 / 0 (1.0 GHz) and +165.1 / 0 (900 MHz) sign-off
     - +6.4 (FF), under the +7 kept
     - 0 at the end of global routing
     - 0 router markers
     - -
     - compact-2.rst
   * - compact-2-C
     - c2c17c5 (fences for the data registers, the output registers and the tag registers)
     - placement and GDS: 22 ps of setup and 125 hold cells worse than A, 15% more wire; not kept
     - +11.4 / 0 placed; +30.1 / 0 (1.0 GHz, the ECO's extraction)
     - +8.0 (FF, the ECO's extraction)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - compact-2.rst
   * - compact-2-D and G
     - c2c17c5 with the tag fence left out (D), and with fences for the north and skid registers alone (G)
     - placement: +16.7 ps (D) and -24.0 ps (G) at 1.0 ns on the tag array's state paths; not kept
     - +16.7 / 0 and -24.0 / -87 placed
     - -
     - -
     - -
     - -
     - compact-2.rst
   * - compact-2-F
     - a940530 with hold margins 8 ps at the tree and 9 ps on global routes
     - tree stage to GDS and sign-off slack: +7.7 ps at FF but +16.7 ps of setup at 1.0 GHz against A's +54.1, so only the ECO stage's margin was raised
     - +16.7 / 0 (1.0 GHz), +127.7 / 0 (900 MHz)
     - +7.7 (FF)
     - 0 at the end of global routing
     - 0 router markers
     - -
     - compact-2.rst
   * - record-1.6
     - 6ad7b36 (with the release commit's documents)
     - make signoff-record: whole --record runs of l1pf_compact, l1pf_compact_1ghz and l1pf_compact_metal_trial side by side at 5 cores, SIGNOFF PASS at all three, rows written (release record)
     - +165.1 / 0 (900 MHz), +54.1 / 0 (1.0 GHz)
     - +8.3 (FF)
     - 0 at the end of global routing
     - 0
     - 6,154
     - compact-2.rst, release-1.6.rst
   * - release-1.6-run1
     - 2f4f9ef
     - make signoff in a fresh clone: shared builds with three digest comparisons equal, SIGNOFF PASS with release bars at l1pf, l1pf_1ghz, l1pf_w256, l1pf_compact and l1pf_compact_1ghz, at l1pf_metal_trial, every layout's checks passed; the wide and compact trial lanes stopped when the disk filled up, so no release (release record)
     - +127.8 / 0, +16.8 / 0, +49.2 / 0, +165.1 / 0, +54.1 / 0
     - +7.3, +8.9, +8.3 (FF)
     - 0 at the end of global routing
     - 0
     - 6,088, 6,137 and 6,154
     - release-1.6.rst
   * - release-1.6
     - e8aeef3
     - make signoff in a fresh clone, 2 h 48 min: shared builds in 18.5 min with three digest comparisons equal, then eleven lanes three at once at 5 threads, peak 29,817 MiB: SIGNOFF PASS at all eight levels, the release bars at l1pf, l1pf_1ghz, l1pf_w256, l1pf_compact and l1pf_compact_1ghz, every layout's checks and hand-off views passed, the compact abstract and feed points equal to release 1.5's (release record)
     - +127.8 / 0, +16.8 / 0, +49.2 / 0, +165.1 / 0, +54.1 / 0
     - +7.3, +8.9, +8.3 (FF)
     - 0 at the end of global routing
     - 0
     - 6,088, 6,137 and 6,154
     - release-1.6.rst
   * - signoff-6
     - 4b2cc9e
     - make signoff in a fresh clone, 3 h 54 min: shared builds in 27.3 min with three digest comparisons equal and the compact's routed DEF equal to release 1.6's, then eleven lanes three at once at 5 threads, peak 30,186 MiB: SIGNOFF PASS at all eight levels with the new goal of +7 ps of hold at FF in both modes, the release bars at l1pf, l1pf_1ghz, l1pf_w256, l1pf_compact and l1pf_compact_1ghz, every layout's checks and hand-off views passed; lock not applicable in the clone, passed in the working checkout
     - +127.8 / 0, +16.8 / 0, +49.2 / 0, +165.1 / 0, +54.1 / 0
     - +7.3, +8.9, +8.3 (FF)
     - 0 at the end of global routing
     - 0
     - 6,088, 6,137 and 6,154
     - signoff-6.rst
