Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. Rows R1 to R12 come from that review and
rows S1 to S4 from a second review of the plan. Rows D1 to D3 come from a
reading of the first signed-off layout, and rows Q1 to Q6 from the review of
the probe pipeline as changed for D1. Rows D4 to D7 come from a reading of
release 1.0, and rows G1 to G5 from the review of the 1.0 GHz speed grade;
both are in their own section below, as are rows H1 to H6 from a reading of
release 1.1, rows E1 to E5 from the review of the plan for metal-only
changes, rows J1 to J5 from a reading of release 1.2 and rows K1 to K5 from
the review of the plan for base revision 2. Later sections keep the rows of
later readings and reviews, up to N1 to N5 and P1 to P5 for release 1.5 and
T1 to T4 and U1 to U5 for release 1.6, and V1 to V6 from a reading of
release 1.6. Each fix is part of the specification.
The bench runs named are those of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill beat waits in the north register while a drain holds the data
       array, and the next beat of the same line overwrites it. The line is
       marked valid with a beat missing, and a later lookup returns wrong data
       as a hit.
     - high
     - A waiting fill beat takes the array at each drain boundary and waits
       at most one cycle. The north register and one skid register hold
       the beats, and a line is valid only after both beats are written.
     - ``test=probe_stress``
   * - R2
     - Two lookups taken in consecutive cycles both hit. The second one's beat
       0 read falls on the first one's beat 1 read, and both want the L1 fill
       port in the same cycle.
     - high
     - A two-entry response queue after P2, bypassed when empty, with
       responses in probe order and ``l1_probe_ready`` from a register.
     - ``test=probe_stress``
   * - R3
     - With one in-flight entry free, two candidates reserve ways in
       successive cycles while the ID is bound later, at C3. Either both take
       one ID and one fill lands in the wrong way, or one takes none and its
       way stays pending until reset.
     - high
     - A credit count at C0 that counts the candidates in C1 and C2 as holding
       entries. C2 binds the entry and reserves the way at the same edge.
     - ``test=inflight_full``
   * - R4
     - A lookup reads a set at the edge at which a reservation writes a tag of
       that set. The macro returns an undefined word, which can match and give
       a hit on the wrong way. A stride of 32 lines sends all candidates to
       one set.
     - high
     - The last tag write is kept in a register and replaces that way's word
       at P2 and C2 when the set matches.
     - ``test=same_set``
   * - R5
     - With the in-flight table full, a stream's candidates are dropped and
       the stream moves on. Those lines then reach the L1 as misses. With a
       lookup in each cycle, candidates do not get the tag read port.
     - high
     - One candidate per stream in the filter. A stream advances only on
       issued or present and offers the same line again after a retry. A
       candidate refused the tag port once gets it at the next edge.
     - ``test=inflight_full``
   * - R6
     - After a core reset alone the L2 returns fills for requests made before
       it. A reused ID lets an old fill write into a new line, or one old beat
       completes a line whose other beat was never written.
     - high
     - No request for 1,024 cycles after a core reset, and a fill in that
       time names no live request and is dropped. The L2 must answer within
       that time. An entry is freed only after both beats are written.
     - ``test=core_reset``
   * - R7
     - The core reset asserts while ``lsu_ready`` and ``l1_probe_ready`` are
       high. The neighbour completes a transfer that the reset then drops, and
       a lookup gets no response.
     - high
     - The ready outputs and ``l2_req_valid`` are low while the internal reset
       is high. A transfer completed at the edge at which it rises is dropped
       by design, and the neighbours abandon outstanding transfers on a core
       reset.
     - ``test=core_reset``
   * - R8
     - After a core reset alone the core copy of the configuration returns to
       its defaults while APB still reads the written values. After an APB
       reset alone the core keeps the old values.
     - medium
     - The core copy resets to defaults, and the APB side sends the whole
       configuration after each write, when the APB reset ends and when it
       sees the core leave reset.
     - ``test=apb_reset``, ``test=reset_both``
   * - R9
     - A counter read during a core reset holds ``apb_pready`` low for the
       whole reset, and a snapshot acknowledged just before the reset can be
       captured at the edge that clears the holding register.
     - medium
     - A synchronized core-in-reset flag makes counter reads complete at once
       with ``apb_pslverr`` and abandons a snapshot in flight. The holding
       register has no reset.
     - ``test=apb_reset``, ``test=reset_both``
   * - R10
     - The macros need 50 ps of hold at all corners. Their 982 switching
       inputs at 3 to 5 hold buffers each, with the scan shift paths, add
       7,000 to 9,000 cells that the sizing did not count. A separate macro
       clock tree spreads the arrivals further.
     - medium
     - Macro clock pins on the register tree, clocked slightly early. Write
       masks tied high in the wrappers. ``scan_en`` left free in the flow's
       constraints so that shift paths get hold repair. Sizing stays on the
       synthesized count and the additions are recorded.
     - Run route-24: 4,478 hold cells added, mostly on shift paths; the
       macros clocked 12 to 38 ps ahead of their launching registers at SS,
       but tag way 1 and data macro 0 level with theirs
   * - R11
     - IR drop was judged against 21 mV, not 3% of 0.63 V at SS (18.9 mV), and
       the data cluster at nearly 3 W/mm2 reaches about 6% with feed points
       50 um apart.
     - medium
     - IR drop judged at SS. Feed points on M9 about 30 um apart, the M8 and
       M9 mesh not thinned over the macros, and macro straps and vias sized
       from each macro's current.
     - Runs signoff-1 (16.1% and 11.9%, failed) and grid-2 (2.30% and
       2.34%, passed)
   * - R12
     - At 10 ns with 5 ns in and 5 ns out, a path from an APB input to an APB
       output has -33 ps. A ``apb_pready`` or ``apb_prdata`` decoded from
       ``apb_paddr`` in the access phase misses by 100 to 150 ps.
     - medium
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers
       loaded when the response starts.
     - ``test=apb_reset``
   * - S1
     - A candidate waiting in C2 takes a valid way as its victim at the edge
       at which a lookup in P2 hits that way. The lookup starts a drain of a
       line that the reservation is about to refill.
     - high
     - C2 waits while P2 holds a lookup or invalidate of its set, or a flush.
       A lookup that finds its line draining answers miss.
     - ``test=same_set``
   * - S2
     - The L1 stores to a line that the buffer holds. A later L1 miss to that
       line hits the buffer and returns the data from before the store.
     - high
     - ``l1_probe_op`` adds invalidate and flush, ordered with lookups. A valid
       line becomes invalid, a pending line is dropped when its fill
       completes, and a draining line finishes its drain.
     - ``test=inval``
   * - S3
     - A reset synchronizer that asserts asynchronously lets ``core_rst_n``
       pull the ready outputs low at any point in the cycle. A neighbour can
       sample a ready that changes in its setup window, or complete a transfer
       at an edge at which the logic behind it has already been cleared.
     - high
     - The synchronizers synchronize assertion as well as release. One
       registered level gates the ready outputs and resets the logic, and both
       change at known edges.
     - ``test=core_reset``
   * - S4
     - The APB master starts a transfer while the APB domain is still in
       reset. The setup phase passes unseen, no response starts, and the
       access phase waits for ``apb_pready`` for ever.
     - high
     - A response starts at any edge at which ``apb_psel`` is high and the
       transfer has none started, in the setup or the access phase.
     - ``test=apb_reset``
   * - D1
     - Lookups that hit are offered in every cycle and no fill arrives.
       ``l1_probe_ready`` admits a lookup only while P0, P2 and the
       two-entry response queue hold at most one after the edge, and the
       registered ready adds an edge to the loop, so two lookups are taken in
       five cycles and the L1 fill port carries 0.40 lines per cycle against
       one line every two cycles. No bench figure measured drains alone.
     - high
     - This RTL change after freeze is the fix. The queue has three entries
       and ready stays high while at most two lookups are outstanding, so
       hits alone drain one line every two cycles. Probe-to-data latency
       stays at 5 cycles. The bench figures drain_rate and fill_rate join
       the sign-off limits (at least 0.50 each), and request_rate is
       reported.
     - ``test=workload`` (drain_rate, fill_rate, request_rate),
       ``test=probe_stress``
   * - D2
     - The hand-off note gave the IR figures as resting on 48 mW of macro
       estimates, while sign-off adds each estimate to the macro's Liberty
       power on the workload (98.6 mW of 107.3 mW in run signoff-2).
     - low
     - The hand-off notes state what the released run charged to each macro
       shape and that the figure is conservative by the Liberty share.
     - hand-off notes of release 1.0
   * - D3
     - The project listed the locked cell limit as a misstatement of the
       planned size. The limit is a ceiling at twice the size that the
       sizing run corrected, and sign-off's size check passes.
     - low
     - The pending row is removed, and the documents give the planned size
       as the sizing run corrected it (35,538 logic cells at 24 streams).
     - ``signoff run --release`` with nothing open


Review of the changed probe pipeline
------------------------------------

The change for D1 was reviewed with only the requirements and the changed
sections of the specification and the interface specification. The cases
worked were back-to-back hits, hits mixed with misses, invalidates and
flushes mixed with lookups, a candidate taking the tag read port, fill beats
arriving while hits wait, a core reset in mid-burst and the uncontended
latency. They were worked by hand and in a cycle model of the documented
rules. The ready rule held in every case: hits alone drain one line every
two cycles, the queue never holds more than three responses, P0 never has to
hold two operations, responses stay in order and an uncontended lookup takes
5 cycles. The faults below are those of the documents, and each is fixed in
them. The core reset case was worked from the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The interface allowed the L2 to send a beat of a live request again.
       Each repeat waits for the array and holds a hit at the head, so 200
       repeats of one beat delay a lookup's beat 0 to a+205, past the stated
       bounds of a+70 and a+202.
     - medium
     - The L2 must send each beat of a request exactly once. The interface
       states what a repeat does and that the bounds do not hold for it.
     - ``test=probe_stress`` (the testbench's L2 never repeats a beat)
   * - Q2
     - A repeated beat taken in the cycle before its line completes is
       written after the line has become valid, and may overwrite a line
       that a lookup is draining.
     - low
     - Outside the protocol by Q1, and the interface says so.
     - none, the case is not allowed
   * - Q3
     - The throughput paragraph counted five edges for each place, which
       holds only for a lookup with an empty queue. In steady state each hit
       waits one edge at the head and a place turns over in six edges.
     - low
     - The interface and the specification give the six-edge loop, the
       exact match of three places to the array's rate, and the loaded
       latency of 6 cycles.
     - ``test=workload`` (drain_rate 0.50)
   * - Q4
     - The fill_rate figure cannot fail at the port, since
       ``l2_fill_ready`` is always high and the L2 sets the pace.
     - low
     - A line counts only if a later lookup hits it with the data sent.
     - ``test=workload`` (fill_rate)
   * - Q5
     - The request_rate conditions allowed eight streams whose lines fall
       into one set, or a degree too low for 32 requests, either of which
       stops the burst short of one request per cycle.
     - low
     - The figure is defined with an initial degree of 4 or more and no more
       than four lines of the burst in one set, and the testbench holds it
       to 1.00.
     - ``test=workload`` (request_rate)
   * - Q6
     - The interface said that the L1 fill payload keeps the last beat while
       ``l1_fill_valid`` is low, but a beat reaching the output register at
       the edge at which a core reset rises is loaded with valid low.
     - low
     - The interface states that edge's behaviour and that the L1 reads the
       payload only while ``l1_fill_valid`` is high.
     - ``test=core_reset``


Release 1.0 and the 1.0 GHz grade
---------------------------------

Rows D4 to D7 come from a reading of release 1.0 (flow scripts, run records,
hand-off notes and the layout picture) and one ``make signoff`` of it. Rows
G1 to G5 come from the review of the plan for the 1.0 GHz grade, which read
the requirements, the plan, both levels' limits and release 1.0's records and
timing report. The runs named are recorded in ``runs/closure-1ghz.rst`` and
``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D4
     - The flow had no ECO stage. A violation that shows only with the routed
       layout's parasitics had no scripted repair on the routed database, so
       the whole layout had to be run again.
     - medium
     - ``flow/eco.tcl`` runs after fill in ``make route``. It extracts the
       routed wires, repairs setup at the flow's period and hold at SS, TT
       and FF, legalizes and reroutes only what it changed, refills and
       reports the slack before and after.
     - closure record: the stage on release 1.0's layout at 900 MHz (nothing
       to change) and at 1.0 GHz, and on the shipped layout
   * - D5
     - Data macro 0 was clocked 2.7 ps behind its launching registers at FF
       at the tree stage, so R10 held for 13 of 14 macros.
     - low
     - Each macro's clock buffer is offered the six nearest tree nets at each
       of three levels, and a net that leaves the macro under 5 ps ahead at
       either corner is taken only where none other is.
     - tree stage's macro arrival report in the closure record (all 14
       ahead at SS and FF)
   * - D6
     - The hand-off constraints named the SS library in
       ``set_driving_cell``, so timing at TT or FF looked the driver up in
       the slow library.
     - low
     - The hand-off constraints name the driving cell without a library, and
       the hand-off check fails on a corner's library in any of them.
     - ``make handoff`` and ``make handoff-check-fails``
   * - D7
     - Global routing was read as ending with 78 tracks of overflow on 76
       edges before detailed routing.
     - low
     - The 78 tracks were the count after the first pass, before the
       router's extra iterations. The final congestion report had no
       overflow in release 1.0 and has none now, and the route stage stops on
       any overflow left, so detailed routing never starts with it. The
       closure record gives the counts and the tightest area.
     - route stage's global route report in the closure record
   * - G1
     - At 1.0 GHz the block's drop on release 1.0's grid grows to about 2.6%
       and the shader core's grid to about 4.7 mV, together over 3% per
       rail.
     - high
     - The block's drop at 1.0 GHz is held to 2.25% in the locked limits.
       The M8 straps are narrow and dense, the tag macros' M5 and M7 straps
       closer, and rows that end beside a macro get a strap at the end.
     - sign-off ir of ``l1pf_1ghz``
   * - G2
     - Two builds, one per grade, would each run their own repair, so one
       level would sign off a layout that is not shipped. The plan also left
       TT out of the hold repair.
     - high
     - One build closes the layout at 1.0 GHz. Both levels read the same
       netlist, DEF and GDS, and the ECO stage repairs hold at SS, TT and FF.
     - both levels' whole sign-off runs on one build
   * - G3
     - Besides the two named loops, the filter's C2 set reservation into the
       tag array's line state and the tag macro read into the line state fail
       at 1.0 ns on release 1.0's layout.
     - medium
     - All four groups are read from the path reports. Synthesis and the
       layout flow at 1.0 ns close them with the same RTL.
     - closure record: each group's worst path before and after
   * - G4
     - The 1,024-cycle quiet period after a core reset lasts 1.14 us at
       900 MHz and 1.02 us at 1.0 GHz, so an L2 that meets the first bound
       can land a stale beat on a reused ID at 1.0 GHz.
     - medium
     - The integration notes give the L2's answer-time bound at each grade.
       The function is unchanged.
     - integration notes of release 1.1
   * - G5
     - The area goal alone passes a smaller die or another shape, but a
       drop-in needs 187.92 by 125.28 um.
     - low
     - Width and height goals in both levels' limits, and the pins and
       supply pins compared with release 1.0's abstract.
     - sign-off goals of both levels, ``make handoff-compare``

Release 1.1 and metal-only changes
----------------------------------

Rows H1 to H6 come from a reading of release 1.1 (closure and release
records, flow scripts, integration notes, the layout picture and the worst
paths) with no flow run. Rows E1 to E5 come from the review of the plan for
release 1.2 (spare cells, the metal revision and the first metal-only
change), which read the requirements, the plan, the earlier findings and the
released design, and checked the library's cell list. The runs named are
recorded in ``runs/base-1.2.rst``, ``runs/metal-1.rst`` and
``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The layout has no spare cells, so a functional fix found after the
       base layers are fixed needs new base layers, however small it is.
     - medium
     - A base with spare cell groups over the standard-cell area and a
       metal-programmable revision, and a first metal-only change on it.
     - whole sign-off of the base at both grades, and of metal revision 1
       with its frozen check
   * - H2
     - ``scan_out`` follows the chain tails, which are functional flops
       without reset, so it is unknown after reset and toggles with the
       function into the chip's scan wiring.
     - low
     - Each scan output is the chain tail ANDed with ``scan_en``, made from
       spare cells in metal revision 1.
     - reset X-check and sign-off's gate-level runs on the changed netlist,
       scan shift through every chain, each own check seen to fail on a
       patch that misses one chain
   * - H3
     - The 1,024-cycle quiet period lasts 1.02 us at 1.0 GHz, so an L2 that
       serves the 900 MHz grade must be reset with the core at the faster
       one.
     - low
     - 1,152 cycles (1.28 us and 1.15 us), taken in metal revision 1.
     - ``test=core_reset`` with stale fills up to the last quiet cycle, on
       the patched RTL and netlists
   * - H4
     - The route stage runs detailed routing at 8 threads whatever the
       thread setting says.
     - low
     - The stage reads the setting, with 8 as the pinned default, and
       prints the count that it used.
     - the route stage's log
   * - H5
     - The grid builder warns PDN-0110 on three M7 straps over the
       inter-warp table that end 8 nm into an M8 strap with no via there.
     - low
     - The straps end clear of the M8 strap.
     - the grid stage's log
   * - H6
     - 4,668 of 42,201 placed cells are hold cells, most on scan shift links
       at FF.
     - low
     - Left open in release 1.2. Base revision 2 (release 1.3) stitches the
       chains again after the tree and sets each stage's hold margin from a
       measured gap (rows J3 and J4).
     - hold cells by class in ``runs/hold-1.2.rst`` and ``runs/base-2.rst``
   * - E1
     - About 38 dont_touch spare flops on the two clocks stop the tree
       builder (ODB-0370), and the base never reaches routing.
     - high
     - Spare flops stay free and spare gates are dont_touch until the change
       that uses them. A check after each stage finds every spare with its
       master and place.
     - the base's tree stage, the spare check after every stage and its
       planted case
   * - E2
     - A package parameter makes the read multiplexer's revision word a
       constant, synthesis folds it into ``apb_prdata`` and removes the
       unused tie, so metal revision 1 would need new logic.
     - high
     - Each metal revision bit comes from a wrapper with a TIEHI and TIELO
       pair, both cells and the bit net dont_touch, with cell models for
       simulation.
     - the netlist check of the eight bit nets, the bench's REVISION read on
       RTL and netlists, and equivalence at both revisions
   * - E3
     - Routing the patch on the routed database also moves neighbouring wires
       and clock trunks, so more nets are routed again than the patch
       touches, and the macros' clock lead and FF hold are put at risk.
     - medium
     - The patched nets are routed with every other net held as special
       wiring and spliced into the base's DEF. Fill stays.
     - the frozen check and the ECO's goals, hold at FF and the macro clock
       arrivals after the change
   * - E4
     - The chain tracer stops at the new AND, equivalence leaves the scan
       outputs out, and the reset X-check runs only on the RTL and the
       synthesized netlist, so a patch that missed one chain would pass.
     - medium
     - The tracer passes one AND of a chain tail with ``scan_en``, the
       change's configurations list only ``scan_in`` as inserted, and the
       reset X-check runs on the changed netlist.
     - scan shift check, equivalence and reset X-check on the changed
       netlist, each seen to fail on a patch that misses one chain
   * - E5
     - The library has no MUX2 in any flavour, so an insertion script that
       looks it up by name stops.
     - low
     - An AO22 with an inverter serves as the multiplexer, at x1 or x2
       drive.
     - the base's spare insertion and the hand-off list of spares


Release 1.2 and the plan of base revision 2
-------------------------------------------

Rows J1 to J5 come from a reading of release 1.2 (release, base and metal
revision records, sign-off configurations, the patch and its connection
list, the constraints, the layout picture and the hold and setup paths) with
no flow run. Rows K1 to K5 come from the review of the plan for release 1.3
(base revision 2), which read the requirements, the plan, the earlier
findings, the released flow scripts, constraints, sign-off configurations and
run records, and the library's flop timing, with no flow run. Figures in the
failing cases that the review estimated from the Liberty tables are marked
as estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The base levels of release 1.2 were signed off by a ``make signoff``
       of a78e82a and metal revision 1 step by step at 3e3e937, so no single
       run of the released commit signs it off.
     - medium
     - Release 1.3 is one uninterrupted ``make signoff`` of its commit from a
       fresh clone. A fix found by that run means a new commit and a new
       whole run.
     - ``runs/release-1.3.rst``
   * - J2
     - The base RTL still ends the quiet period at 1,024 cycles and drives
       the scan outputs from the chain tails. A new base built from main
       would drop both of metal revision 1's fixes.
     - medium
     - Base revision 2: the quiet period ends after 1,152 cycles in the RTL,
       the scan stage places an AND2 of the tail and ``scan_en`` at each
       scan output, and REVISION reads 0x0000_0200.
     - the bench on RTL and netlists, equivalence with only ``scan_in``
       inserted, the reset X-check on the final netlist
   * - J3
     - The tree stage repairs hold to a 10 ps margin on placement estimates,
       above the 8 ps uncertainty, with no measured reason, and the layout
       ends at +7.8 ps at FF after 4,692 hold cells.
     - low
     - Each stage's margin is set from the measured gap between its
       parasitics and sign-off's extraction, and sign-off keeps at least
       +7 ps of hold at FF (V6).
     - the gap tables of ``runs/hold-1.2.rst`` and ``runs/base-2.rst``,
       sign-off hold at FF
   * - J4
     - Snake-order links, stitched before the tree, join flops whose clock
       paths split high in the tree, so the shift hold check sees skew and
       unshared derates. Most of H6's cells pad these links.
     - medium
     - The chains are stitched again after the tree, in the order of a walk
       of the tree.
     - hold cells by class before and after, the scan shift check and the
       order check with its planted case
   * - J5
     - One mutant survives in the base draw and one more in the patched
       draw, each argued unreachable by reasoning alone.
     - low
     - A property proof for each survivor, or the survivor stays listed as
       unproved.
     - ``make proofs`` and ``runs/proofs-1.rst``
   * - K1
     - The layout flow reads the functional constraints with ``scan_en``
       open. Without the false path it times the tail through the AND to the
       scan outputs against the 5 ns output budget at 1 ns (about -4 ns),
       and the route stage stops. Kept unconditionally, the line fails
       sign-off's exceptions check, as metal revision 1 showed.
     - high
     - The setup false path to the scan outputs stands only in the branch
       that the flow takes with ``scan_en`` open. Sign-off holds
       ``scan_en`` at 0 and reads none.
     - the route stage of an empty build, sign-off's exceptions check
   * - K2
     - Ordering links by clock arrival alone keeps the padding, since
       arrivals across a chain differ by under a picosecond while unshared
       derates cost about 12 ps (estimate). Long links add wire and about
       30 ps at SS on functional nets (estimate).
     - high
     - The chains follow a walk of the tree, one leaf buffer's flops
       together and sibling groups side by side, with the direction of each
       link from its timed hold slack at FF.
     - hold cells by class, scan link wire and setup at 1.0 GHz before and
       after
   * - K3
     - About 900 of the 982 macro inputs may need a delay cell (estimate),
       so a hold-cell target without a budget by class could be missed on
       the classification alone.
     - high
     - Targets by class: scan-link cells at most a tenth of release 1.2's,
       at most 2,000 in all. The macro clock leads at FF may be used as a
       lever. A miss after three attempts stays open and the release goes
       on.
     - the budget by class in ``runs/base-2.rst``
   * - K4
     - The hold margin measured on release 1.2's layout does not predict the
       new links, and hold inside the block reads 4 to 6 ps worse in flat
       timing at the shader core.
     - medium
     - The gap is measured again per endpoint at FF on the new base's first
       routed layout, and sign-off keeps at least +7 ps at FF (V6), stated
       in the integration notes.
     - sign-off hold at FF, the correlation table of ``runs/base-2.rst``
   * - K5
     - With metal revision 1 gone from main, no real metal change is made
       on the new base, whose scan nets and hold cells differ.
     - medium
     - A trial change (metal revision bit 0) made by ``make eco`` on base
       revision 2 and signed off as level ``l1pf_metal_trial``, not shipped.
     - the trial's whole sign-off in ``make signoff``

Release 1.3 and the wide-memory layout
--------------------------------------

Rows L1 to L5 come from a reading of release 1.3 (release, base and proof
records, the open items, the constraints, the layout picture and the worst
paths) with no flow run. Rows M1 to M5 come from the review of the plan for
release 1.4, the layout ``l1pf_w256`` with its data array on two 256x256
macros, which read the requirements, the plan, the earlier findings, the
released data array and package, the constraints, flow scripts, sign-off
configurations, the trial metal patch, the script that builds the withdrawn
shape's array, the base and release 1.3 records and the kit's views of both
data macro shapes, with no flow run. Figures that the review estimated are
marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - 1,154 of release 1.3's 2,011 hold cells pad the paths from
       ``l2_fill_data``, ``lsu_addr`` and ``l1_probe_addr`` into their first
       registers, which the late derate alone clocks about 12 ps after the
       mean arrival that the port budgets refer to. Clocking them ahead was
       reasoned from the paths and never run.
     - medium
     - In the wide layout's own settings the tree stage may clock the input
       registers ahead of the mean, bounded by their setup from the port
       budget and by their launches into the skid register and the data
       macros. Base revision 2 keeps its settings.
     - the wide layout's hold cells by class against base revision 2
   * - L2
     - The event counters' carry chains (842 ps through 28 cells) leave
       +16.8 ps at 1.0 GHz against release 1.2's +33.1 ps.
     - low
     - None in release 1.4, since the base does not change. A later base
       can flatten the chains.
     - the README's open items
   * - L3
     - ``make signoff`` at a later commit rebuilds base revision 2 from
       main, so a change to shared RTL or flow made for another layout would
       change the base layers while REVISION still reads 0x0000_0200.
     - medium
     - Release 1.3 is built from its commit and the base that every whole
       sign-off builds is compared with it. A difference is a new base
       revision and stops the run.
     - ``make base-digests`` in ``make signoff``
   * - L4
     - The ECO stage's extraction reads functional ends up to 10.1 ps higher
       than sign-off's at FF on the released layout (90th percentile
       +8.8 ps), so a new layout's hold closure can be judged only by
       sign-off runs.
     - low
     - The wide layout measures each stage's gap on its own first routed
       layout and sets its margins from it, with the run named.
     - the wide layout's correlation table, sign-off hold at FF
   * - L5
     - Survivor 1's proof joins two property proofs by an argument in the
       proof file that no tool checks.
     - low
     - None. It stays listed.
     - the README's open items
   * - M1
     - A design file sets defines, not parameters. A shared edit of the
       package's revision constants breaks the context of the trial patch's
       hunk, the withdrawn-shape script stops unless the array holds one
       ``MACROS = 8`` and one macro loop, the shared constraints name the
       macro cells for the 10% derate, and a new generate scope renames the
       base's macro instances. Each stops a step of the base's sign-off or
       changes its netlist.
     - high
     - The wide layout is chosen by the define ``L1PF_W256`` in its own
       design file. With it off, the base's text and generate scopes stay,
       so its netlist is release 1.3's name for name. The macro lists, the
       derate's cells, the floorplan and the grid settings of the wide
       layout lie in files that only it reads, and the trial patch and the
       withdrawn-shape script follow the edit.
     - the base's comparison with release 1.3's digests right after its
       layout, the trial and requirement 7 in ``make signoff``
   * - M2
     - Sign-off adds each macro's Liberty power (about 2.6 mW per data macro
       at 900 MHz, estimate) to the estimate, and the 256x256's Liberty
       repeats the 256x64's per instance. At 12 mW a macro the array would
       draw about 29 mW against the base's 45 mW (estimate). The shader
       core's grid takes 0.66% at 900 MHz, so a drop-in held to 3% could
       break the core's 3%.
     - medium
     - 19.8 mW per 256x256, so that both layouts charge about 45 mW to the
       array, and each rail held to 2.34% in the locked limits.
     - sign-off's power and IR at ``l1pf_w256``, the record's comparison by
       group
   * - M3
     - A rebuild compared with a rebuild cannot show the shipped base: a
       tool update changes both alike and passes, while the rebuilt
       database, from which later metal changes start, no longer matches
       the base layers in silicon. The record check allows 2%.
     - medium
     - Digests of release 1.3's synthesized and final netlists, routed DEF
       and GDS (time stamps left out) and the tool versions, recorded from
       a build of commit 3658704, are compared by every ``make signoff``,
       which stops on a difference or another tool version.
     - ``make base-digests`` in ``make signoff``, ``make base-digests-fails``
   * - M4
     - The wide layout is a first set of base layers with other macros and
       channels, so its spare grid moves and its pin walls are the densest
       in the block, while the trial change runs only on the base.
     - medium
     - A trial change on the wide layout (metal revision bit 0, REVISION
       0x0001_0101), signed off as ``l1pf_w256_metal_trial`` with a frozen
       table and not shipped.
     - the trial's whole sign-off in ``make signoff``
   * - M5
     - 512 of the north bits feed the skid register and the write data
       through a select, and the probe address feeds its next stage and the
       tag macros' read address. Clocking those registers about 25 ps ahead
       takes the time from these paths and from the macro leads (estimate),
       as run base-2c showed for longer leads.
     - low
     - Only the ``lsu_addr`` registers, or a capturing register together
       with what it feeds, judged by the hold cells downstream and the macro
       leads.
     - the wide layout's hold cells by class and macro clock leads

Release 1.4 and the compact outline
-----------------------------------

Rows N1 to N5 come from a reading of release 1.4 (release and w256-1
records, the README, the integration notes, this table, the wide layout's
picture and congestion map, the worst paths and the Makefile's handling of
layout variants) with no flow run. Rows P1 to P5 come from the review of the
plan for release 1.5, the layout ``l1pf_compact`` of base revision 2's design
on a 168.48 by 112.32 um die, which read the requirements, the plan, the
earlier findings, the specification's floorplan, pin, grid and wide-layout
sections, the integration notes, the README, the Makefile with its make
include and the records release-1.4, w256-1 and base-2, with no flow run.
Its IR figures are scaled from the base's records and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Five whole sign-offs ran one after another and took 104 of release
       1.4's 118 minutes, and three ``--release`` runs 67 more. Two more
       levels in the same order would take about four and a half hours,
       leaving no room in a session for a fix and a new run.
     - medium
     - Everything that the levels share is built first, then every level's
       whole run and every layout's checks run as lanes side by side at a
       pinned core count, and the ``--release`` runs likewise.
     - the release run's lanes and wall times (runs/release-1.5.rst)
   * - N2
     - Release 1.4 ships ``l1pf_w256``, but only the base is compared with
       recorded digests, so an edit of shared flow or floorplan files made
       for another layout could change the wide layout's base layers while
       REVISION still reads 0x0001_0100.
     - medium
     - Digests of release 1.4's wide layout, written from a build of
       20200ca in a clone, compared by every ``make signoff`` before any
       sign-off and for its synthesized netlist in ci.
     - ``make VARIANT=w256 base-digests`` in ``make signoff``,
       ``base-digests-synth`` and ``base-digests-fails`` in ci
   * - N3
     - The wide layout's data array buses carry 55,254 um of wire against
       the base's 37,273 um, ``l2_fill_data`` alone 13,160 um against
       2,735 um, because each half's north register stands at its macro's
       wall and macro 1's read data crosses the array. Setup holds.
     - low
     - None for the released layout; the next layout budgets each bus's
       wire in its floorplan and reports it.
     - the compact layout's floorplan budget and record (runs/compact-1.rst)
   * - N4
     - 1,154 of 2,011 hold cells in the base and 1,499 of 1,776 in the wide
       layout pad input ports. Clocking the capturing registers ahead was
       allowed by two plans and tried on neither layout.
     - medium
     - The next layout tries it, records the result either way and keeps
       it only if the hold cells fall in all without a loss of setup or of
       a macro lead.
     - the compact layout's hold cells by class with and without it
       (runs/compact-1.rst)
   * - N5
     - ``tests/cases/floorplan/square_die.def`` is read by no make target
       or script, so it checks nothing.
     - low
     - It is a failing case of the floorplan check, whose outline rule must
       reject the square die.
     - ``make place-check-square-fails`` in ci
   * - P1
     - The base's feed array, 30 um apart from 15 um inside the corner,
       gives 20 points on a 162 by 108 um core against 24, 8.5 mA each
       against 7.1 mA, and leaves a 27 um strip on the east fed from one
       side. The grid's 0.66% would grow to about 0.80% and the block's drop
       to about 2.24%, about 3.04% together (estimate).
     - high
     - The array keeps its 30 um pitch and 24 points, centred on the core,
       so each point carries the base's current; the strap pitches under M9
       are set from the drop estimate on the compact floorplan before the
       first layout.
     - sign-off's IR at ``l1pf_compact``; the feed points in the
       integration notes
   * - P2
     - The plan claimed every target of the requirements for the compact
       layout, whose 70% starting utilization departs from the
       requirements' 56%, which the README lists as met.
     - high
     - The base keeps 56% at both grades and the wide layout likewise. The
       compact layout departs from it by design, and the README and the
       record list its utilization as that departure with its reason.
     - the README's target table; runs/compact-1.rst
   * - P3
     - Lanes side by side would write the same files: the platform stamp
       and its temporary file, the base's abstract that a variant's hand-off
       rebuilds when it is absent, the tool versions file that each digest
       comparison rewrote, and ``runs/signoff.csv`` under ``--record``.
     - high
     - The shared builds run one step at a time before the lanes split;
       stamps are written through a file of their own process and replaced
       only on a change of content; the lanes run only sign-off and each
       layout's checks in their own folders; every lane's exit status is
       collected before the ``--release`` runs. Sign-off appends its record
       under an exclusive lock.
     - the release run's lanes and the rows of ``runs/signoff.csv``
       (runs/release-1.5.rst)
   * - P4
     - The digests were recorded from layouts built at 8 threads
       (synthesis and layout) and 4 (metal stages). A layout built at
       another count to share the cores can differ and stop the release as
       a new base revision.
     - medium
     - Synthesis, layout and metal stages keep 8, 8 and 4 threads, which
       the digest records now hold; a build at other counts is refused
       before any file is compared.
     - both digest comparisons in the release run; ``base-digests-fails``
   * - P5
     - 0x0002_0100 needs the define to set the variant's base revision to 1
       as well, or the layout reads 0x0002_0200. The variants are
       synthesized at 1,111 ps and the base at 1,000 ps, so a comparison
       with the base's netlist credits the smaller outline with what the
       looser period gave.
     - low
     - The define sets variant 2 and base revision 1. The compact layout's
       netlist and areas are compared with a synthesis of the base's RTL at
       1,111 ps.
     - the bench's REVISION read at ``l1pf_compact``; the revision checks;
       runs/compact-1.rst

Release 1.5 and compact revision 2
----------------------------------

Rows T1 to T4 come from a reading of release 1.5 (the release-1.5 and
compact-1 records, the README, the integration notes and this table) with
no flow run. Rows U1 to U5 come from the review of the plan for release 1.6,
compact revision 2 closed at 1.0 GHz for both grades, which read the
requirements, the plan, the earlier findings and those records, with no
flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The compact placement did not follow its floorplan budget: its
       channels held 59.8% and 63.4% of their rows against 44% and 49%, the
       data macros' write wire was 7,476 um against 1,395 um, and it carried
       593 more hold cells than the base, a cause read from the classes and
       not traced.
     - medium
     - The hold cells were traced path by path: the tree above the data
       array's gates, and port buffers given a hold master, not distance.
       Fences that held the placement to the budget lost setup on the tag
       array's state paths, so the budget was corrected to the placement
       instead, and the tree stage hangs the gate pairs on one net.
     - runs/compact-2.rst: the trace, the placement attempts, the budget
       against the placement, bus wire and hold cells by class
   * - T2
     - The lanes bought no time: seven sign-offs at 4 cores took 141
       minutes and the four release runs repeated every check for 77.5
       more; an eighth level would take about 4 hours 40 minutes.
     - medium
     - Each level is signed off once per release. The compact's changed
       levels are recorded beforehand by ``make signoff-record``, and ``make
       signoff`` runs each release level with the release bars.
     - the release run's lanes and wall times (runs/release-1.6.rst: 2
       hours 48 minutes from the clone to the last verdict)
   * - T3
     - The compact layout stops at 900 MHz: +66.6 ps at 1.111 ns is
       -44.4 ps at 1.0 ns.
     - medium
     - Compact revision 2, closed at 1.0 GHz for both grades, level
       ``l1pf_compact_1ghz``, in revision 1's place.
     - sign-off at ``l1pf_compact`` and ``l1pf_compact_1ghz``
   * - T4
     - The rise of ``lsu_addr`` hold cells under the input lead (260 to
       359) was put down to derates on the unshared clock path to the port
       budgets' reference register, by reasoning alone.
     - low
     - The trace shows that the timer gives no common-path credit to an
       input delay with a reference pin, so that reason does not hold. The
       layouts without the lead cannot show its cause, which stays open.
     - runs/compact-2.rst; the README's open items
   * - U1
     - The +5 ps hold floor at FF leaves nothing in the shader core, where
       hold inside the block reads 4 to 6 ps worse.
     - medium
     - Revision 2 keeps at least +7 ps at FF, with the ECO stage's margin
       set from its first routed layout, and the integration notes say so.
     - the goal on hold at FF at ``l1pf_compact`` and ``l1pf_compact_1ghz``
       (V6)
   * - U2
     - Four lanes at 4 threads are 16 pinned threads on 15 cores, with the
       layouts' checks beside them.
     - medium
     - Three lanes at 5 threads, the layouts' checks only in the last wave;
       the schedule is written with its estimate from release 1.5's times.
     - the release run's lanes, threads and wall times
       (runs/release-1.6.rst)
   * - U3
     - An RTL change after three failed attempts would change the shared
       RTL and stop the release at the base's and the wide layout's digests.
     - medium
     - The RTL stays as it is; a miss after three attempts stays open with
       its figure and paths, and the RTL change is left to a later base
       revision of every layout.
     - ``make signoff``'s digest comparisons
   * - U4
     - A placement bar of 5% of the period lets revision 1's floorplan
       through, which is about -44 ps at 1.0 ns after routing.
     - low
     - Revision 1's placed and routed timing at 1.0 ns were measured; it
       gains 57.6 ps from placement to sign-off, and revision 2 went on to
       the tree only with non-negative slack at placement.
     - runs/compact-2.rst: placement slack against sign-off
   * - U5
     - Recording every release level before the release leaves no room for
       a fix.
     - low
     - Only the compact's three levels are recorded again; the other rows
       stand from release 1.5, whose layouts equal their digests.
     - the release record

Release 1.6
-----------

Rows V1 to V6 come from a reading of release 1.6 (the interface
specification, the integration notes, the README and the layouts' settings)
against the RTL, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A hit whose beat 0 reaches the output register at the edge k at
       which the core reset rises leaves beat 1's data on ``l1_fill_data``
       from edge k+1, where the interface specification said the data stays
       as it was. The output data register's gate is enabled by the stage
       before it, loaded at edge k.
     - low
     - The text says that ``l1_fill_data`` can take one more beat's payload
       at edge k+1. The L1 reads the payload only while ``l1_fill_valid`` is
       high, which is low from edge k.
     - the testbench's fill-output check, which takes the value after edge
       k+1 as the one held
   * - V2
     - Counter 11 could be read to count a second invalidate of a pending
       line whose discard flag is already set; the design does not count it.
     - low
     - The row says "set a discard flag that was clear".
     - the model counts the same way, and the testbench's counter steps
       compare counter 11 with it
   * - V3
     - Nothing said what A+S and the next line plus S give past line 0 or
       line 2\ :sup:`33`-1. The design wraps.
     - low
     - Line addresses are added modulo 2\ :sup:`33`.
     - the model's 33-bit line type; no run reaches the ends of the line
       space
   * - V4
     - No time was given for the configuration to reach the core after a
       reset, so the integrator could not tell when written values apply
       again.
     - low
     - The bound is 80 ns from the reset's edge r, derived in the
       specification (Resets): 76.7 ns at 900 MHz for a core reset that ends
       with a request open, 13.3 ns after an APB reset.
     - the count in the specification; no test measures it
   * - V5
     - A counter read waiting when STATUS bit 0 rises was said to complete
       at that edge, which registered APB outputs cannot do.
     - low
     - Its error response starts at the first edge at which a STATUS read
       would return bit 0 as 1, and completes one edge later.
     - the testbench's counter reads, which take an error response with
       read data 0 in a core reset and do not time its edge
   * - V6
     - An internal end at +5.0 ps at FF met the base's and the wide
       layout's stated margin and reads between +1 and -1 ps in the shader
       core's flat timing, where hold inside the block reads 4 to 6 ps
       worse. No level held any layout to a margin above 0 ps, so a later
       metal change could sign off at +0.1 ps.
     - medium
     - One margin, +7 ps at FF, for every layout, held by a goal on the
       hold slack at FF at all eight levels. The layouts did not change:
       they keep +7.3, +8.9 and +8.3 ps. The stage settings that aim under
       +7 ps say so beside them.
     - the goal at all eight levels in run signoff-6
       (runs/signoff-6.rst)
