Closure of the probe change
===========================

Finding D1 changed the probe after RTL freeze: a three-entry response queue
and a ready rule that allows three outstanding lookups. The changed RTL was
taken through the whole flow in the fixed outline (die 187.92 x 125.28 um)
and signed off twice. Run signoff-4 was the whole sign-off of the first
layout with the deeper queue, on the working tree before the ready register
was restructured. Run signoff-5 was the whole sign-off of commit 87bca92
with ``--record``, and it gave::

    SIGNOFF PASS l1pf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

"Before" is run signoff-3 (commit 19dfc02), "after" is run signoff-5. Hold
cells are those that the clock-tree stage adds. Router markers are those of
detailed routing, and DRC markers those of the kit's deck in the windows
that sign-off drew (50 of 247).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-3
     - signoff-4
     - signoff-5
   * - setup WNS at SS (func)
     - +71.7 ps
     - +23.0 ps
     - +57.0 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
   * - hold at SS / TT / FF
     - +11.7 / +6.9 / +1.2 ps
     - +20.3 / +13.3 / +7.9 ps
     - +25.4 / +15.6 / +8.5 ps
   * - hold cells added
     - 3,123
     - not read
     - 2,695
   * - IR drop VDD / VSS at SS (estimate)
     - 2.29% / 2.34%
     - 2.34% (worse rail)
     - 2.29% / 2.34%
   * - router markers, DRC markers judged
     - 0, 0
     - 0, 0
     - 0, 0
   * - stock DRC markers (not judged)
     - 76,632
     - 76,576
     - 76,206
   * - logic cells after synthesis
     - 35,538
     - 34,308
     - 34,203
   * - placed cells, utilization
     - 44,251, 59.1%
     - 41,782, 58.3%
     - 42,546, 58.5%
   * - drain_rate, fill_rate, request_rate
     - not measured (0.40, 0.50, 1.00 on that RTL)
     - not measured
     - 0.50, 0.50, 1.00

Synthesis of the changed RTL gave 1,335 fewer logic cells than the frozen
netlist, although the queue adds nine flops. The difference lies in how the
mapper restructured the unchanged logic, and the estimate of the longest
path moved from -105 ps to -84 ps in the synthesis report.

What moved and why
------------------

Run signoff-4 met every timing check, but its worst setup path had moved to
the probe port::

    Startpoint: l1_probe_valid (input port clocked by core_clk)
    Endpoint: u_probe.l1_probe_ready$_DFF_P_
    ...
      0.8188 v hold7014/Y (BUFx4_ASAP7_75t_R)
      0.8594 v hold7015/Y (BUFx4_ASAP7_75t_R)
      ...
      1.0829 ^ _56544_/CON (FAx1_ASAP7_75t_L)
    0.0230   slack (MET)

The ready register summed the lookups of P0, P2 and the queue after the edge
and compared the sum with two, and the late ``l1_probe_valid`` entered the sum
through two hold buffers. The P0 address register took the same valid through
the multiplexer of its load enable, behind 165 ps of hold buffers that
belonged to the address inputs (+45 ps). Both paths were fixed in the RTL at
their cause. The ready register now forms its next value for an accepted and
for a held operation ahead, and the late accept only selects one. The P0
register is loaded through a clock gate, so the address inputs reach its D
pins directly and their hold buffers are off the valid's path. Setup then
rose to +57.0 ps, and the probe port left the list of worst paths.

The remaining worst paths are those of the per-warp trainer's loop and the
stream engine's event match, as in signoff-3. Their logic is unchanged, and
the 15 ps lost on the trainer loop comes from synthesis mapping it
differently.

Hold at FF rose from +1.2 ps to +8.5 ps. The worst path of signoff-3 was
``scan_in[0]`` into the first flop of chain 0, an in-flight entry. The chains
are stitched by location after placement, so the changed placement gave each
chain a different first flop, and the path from ``scan_in[0]`` now holds at
+28.4 ps at FF (read with the sign-off netlist, parasitics and constraints in
OpenSTA). The worst hold paths at FF are now scan-chain links between
in-flight entries, which the functional mode times through the scan input
of each flop.

Worst paths
-----------

Setup at SS, functional mode, run signoff-5:

.. list-table::
   :header-rows: 1
   :widths: 10 32 32 26

   * - Slack
     - Start
     - End
     - Cause
   * - +57.0 ps
     - ``u_warp_trainer.s3_addr[1]``
     - ``u_warp_trainer.fwd_fits``
     - forwarding subtract and stride fit of the per-warp trainer's I3 loop
   * - +61.3 ps
     - ``u_stream_engine.event_key[6]``
     - ``u_throttle.g_stream[13].issued_count[6]``
     - event key match against 24 streams, then the issued count
   * - +62.0 ps
     - ``u_stream_engine.event_key[5]``
     - ``g_stream[19].u_stream.ahead[2]``
     - event key match, then the stream's lines-ahead update
   * - +63.7 ps
     - ``u_stream_engine.event_key[6]``
     - ``u_throttle.g_stream[8].issued_count[6]``
     - as above, another stream
   * - +66.5 ps
     - ``u_stream_engine.event_key[6]``
     - ``g_stream[9].u_stream.ahead[2]``
     - as above, another stream

Hold at FF, functional mode, run signoff-5:

.. list-table::
   :header-rows: 1
   :widths: 10 32 32 26

   * - Slack
     - Start
     - End
     - Cause
   * - +8.5 ps
     - ``u_inflight.g_entry[11].entry_line[5]``
     - ``u_inflight.g_entry[30].entry_line[30]`` (SI)
     - scan-chain link between neighbouring flops on one leaf net
   * - +9.0 ps
     - ``u_inflight.g_entry[17].entry_line[27]``
     - ``u_inflight.g_entry[20].entry_line[25]`` (SI)
     - as above
   * - +9.0 ps
     - ``u_inflight.g_entry[18].entry_line[18]``
     - ``u_inflight.g_entry[22].entry_line[15]`` (SI)
     - as above
   * - +9.0 ps
     - ``u_inflight.g_entry[9].entry_line[25]``
     - ``u_inflight.g_entry[10].entry_line[22]`` (SI)
     - as above
   * - +9.1 ps
     - ``u_inflight.g_entry[19].entry_line[14]``
     - ``u_inflight.g_entry[30].entry_line[20]`` (SI)
     - as above

The clock-tree stage repairs hold to a margin of 10 ps at the slow and fast
corners, so these links end just under that margin after extraction.

Macro clocks (R10)
------------------

The tree stage prints each macro's clock arrival against the mean arrival
at the registers that launch into it, with placement parasitics. In run
signoff-5, 13 of the 14 macros are clocked ahead of their launching
registers at both corners, by 13.8 to 39.6 ps at SS and 7.2 to 23.7 ps at
FF. Data macro 0 is 13.8 ps ahead at SS and 2.7 ps behind at FF. In route-24
tag way 1 and data macro 0 stood level with their registers. R10 is
therefore met for 13 macros and not for data macro 0 at FF, and sign-off's
hold checks on the macro pins pass.

DRC
---

Sign-off judges no marker class beyond a stock block's, and run signoff-5
had no judged marker. The deck ran on 50 of the 247 windows. The stock
classes counted there were these:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Rule
     - signoff-1 (stock grid)
     - signoff-2 (macro grids)
     - signoff-5
     - Added by the macro grids
   * - V7.M8.AUX.2
     - 23,477
     - 46,090
     - 46,272
     - yes, M7 to M8 via arrays
   * - V6.M7.AUX.2
     - 2,357
     - 9,601
     - 9,533
     - yes, M6 to M7 via arrays
   * - V4.M5.AUX.2
     - 3,442
     - 5,734
     - 5,722
     - yes, M4 to M5 vias onto the macro pins
   * - V5.M6.AUX.2
     - 5,063
     - 4,841
     - 4,507
     - no
   * - M1.S.2
     - 2,774
     - 2,831
     - 2,857
     - no
   * - LIG.S.4-5
     - 2,801
     - 2,860
     - 2,852
     - no
   * - V2.M3.AUX.2
     - 1,436
     - 2,736
     - 2,730
     - no, signal routing
   * - M4.S.5
     - 1,115
     - 946
     - 879
     - no
   * - LIG.LISD.S.7
     - 728
     - 592
     - 468
     - no
   * - V0.S.1
     - 195
     - 167
     - 144
     - no
   * - M5.S.5
     - 318
     - 205
     - 216
     - no
   * - M4.S.3, M4.S.4, V1.S.4
     - 9, 1, 1
     - 21, 7, 1
     - 18, 8, 0
     - no

The macro grids account for the rise from 43,718 to 76,632 markers through
three via classes, V7.M8, V6.M7 and V4.M5 (32,149 of the 32,914 added). The
rise in V2.M3 comes with the rerouted signals and not from the grids, which
have no via below V4. Run signoff-5 counted 76,206 markers in the same
classes, and the counts move from run to run with the windows drawn.

Unchecked
---------

The macro clock arrivals are read at the tree stage with placement
parasitics, not from the extracted layout. The scan-input hold slack was read
in OpenSTA outside sign-off. Run signoff-4 failed its mutant and gate-level
checks on a bench that was being edited while it ran, and its figures for
those checks were not used.
