l1pf specification
==================

l1pf is the L1 stream prefetcher of a GPU shader core. One instance sits
beside the L1 data cache in each of the 132 shader cores of the GPU. It watches
the warp memory instructions that the LSU issues, learns strides per warp and
across warps, requests lines ahead of demand from the L2 and keeps them in a
128-line prefetch buffer. An L1 miss probes the buffer, and a hit is returned
as an L1 fill. The L1 invalidates a buffered line after a store to it and can
flush the buffer. The block's main job is prediction. The L2 request and fill
path is a plain ID-tagged request and response.

The block is built flat on ASAP7 with top module ``l1pf``. It holds 14 SRAM
macros and about 34,000 logic cells, and has an APB3 slave on ``apb_clk`` at
100 MHz. One netlist and one layout serve two speed grades, signed off as two
levels: ``l1pf`` with ``core_clk`` at 900 MHz and ``l1pf_1ghz`` at 1.0 GHz.
Synthesis and layout are closed at 1.0 GHz. The ports,
registers, prediction rules and the outcomes that can be seen at the ports
are given in the interface specification (l1pf interface). This document
describes the design that carries them out, and its floorplan, clocking, power
and timing.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Unit
     - Module
     - Storage
     - Cells (estimate)
   * - intake
     - ``l1pf_intake``
     - flops
     - 1,500
   * - per-warp trainer
     - ``l1pf_warp_trainer``
     - ``fakeregfile_128x64``
     - 3,000
   * - inter-warp trainer
     - ``l1pf_iw_trainer``
     - ``fakeregfile_64x64``
     - 3,500
   * - stream engine
     - ``l1pf_stream_engine``, ``l1pf_stream``
     - flops, NUM_STREAMS streams
     - 18,000
   * - throttle
     - ``l1pf_throttle``
     - flops
     - 1,500
   * - candidate filter
     - ``l1pf_filter``
     - flops (C1 to C3)
     - 2,500
   * - in-flight table
     - ``l1pf_inflight``
     - flops, 32 entries
     - 4,500
   * - tag array
     - ``l1pf_tag_array``
     - four ``fakeregfile_32x46``, line state in flops
     - 2,500
   * - data array
     - ``l1pf_data_array``
     - eight ``fakeram_256x64``
     - 3,500
   * - probe
     - ``l1pf_probe``
     - flops
     - 1,500
   * - counters
     - ``l1pf_counters``
     - flops
     - 2,500
   * - APB registers
     - ``l1pf_apb_regs``
     - flops
     - 2,000

The estimates add to about 47,000 cells before scan, clock tree and repair.
Each macro sits behind a wrapper, ``l1pf_sram_1r1w`` for the three register
file shapes and ``l1pf_sram_sp`` for the 256x64 shape. Clock gates sit behind
``l1pf_clock_gate``, synchronizers behind ``l1pf_sync``, the reset
synchronizers behind ``l1pf_reset_sync`` and the multi-bit crossings behind
``l1pf_cdc_handshake``.

NUM_STREAMS is the sizing parameter, to be set between 12 and 24 after the
first synthesis to the value whose synthesized cell count (the sign-off
figure logic_cells, buffers and ties aside) is nearest 50,000. The first
synthesis gave 30,953 logic cells at 16 streams, 33,265 at 20 and 35,538 at
24 (the sizing record in runs/), so NUM_STREAMS is 24, the top of the
accepted range. The planned size of about 50,000 cells was an estimate made
before synthesis, and the sizing run corrects it to 35,538 logic cells. No
logic was added to reach the estimate. The sign-off limit on cells (72,000)
is a ceiling at twice the corrected size. Scan, the clock tree and hold
repair add about 8,800 cells more (44,385 placed cells in the first routed
layout, taps and fill aside).


Storage
-------

Macro contents are not reset. Each table entry has a valid bit in flops and
each buffer line a state in flops, both cleared by a core reset, and nothing
read from a macro is used before it has been written. The register file write
masks are tied high in the wrapper. A read of the row written at the same edge
returns an undefined word in the behavioural models, and no result depends on
it.

Per-warp entry, ``fakeregfile_128x64``, row = per-warp index:

=======  ======================================
Bits     Field
=======  ======================================
63:51    PC tag (``pc[16:4]``)
50:18    last address
17:2     stride, signed, lines
1:0      confidence
=======  ======================================

Inter-warp entry, ``fakeregfile_64x64``, row = inter-warp index:

=======  ======================================
Bits     Field
=======  ======================================
63:55    PC tag (``pc[24:16]``)
54:49    base warp
48:16    base address
15:2     stride, signed, lines per warp
1:0      confidence
=======  ======================================

Tag word, one ``fakeregfile_32x46`` per way, row = set (address bits 4:0):

=======  ======================================
Bits     Field
=======  ======================================
27:0     tag (address bits 32:5)
32:28    number of the stream that requested the line
45:33    zero
=======  ======================================

The data array is eight ``fakeram_256x64`` that share one address, one chip
enable and one write enable. The address is {set, way, beat} (bits 7:3, 2:1 and
0), and macro i holds bits 64i+63 to 64i of a beat. One access reads or writes
a whole 512-bit beat.

The flops hold the trainer valid bits (128 and 64), the streams, two state
bits and a discard flag for each of the 128 ways, a two-bit replacement
pointer per set, the 32 in-flight entries (valid, line, way, beats written),
the last tag write, the probe stages, the response queue, the north and skid
registers, the counters and the two configuration copies.


Pipelines
---------

The prediction rules (index hashes, update rules and confidence, stream
allocation, replacement and score, round robin, the throttle's epoch rule,
line states and replacement) decide what is requested from the L2 and are
given once, in the interface specification (Instructions and training, Streams
and throttle, Candidates and L2 requests, Prefetch buffer). The pipelines below
carry them out.

Intake and trainers
~~~~~~~~~~~~~~~~~~~

An instruction taken at edge a moves through these registers:

=====  ========  ==========================================================
Stage  Edge      Work in the cycle before
=====  ========  ==========================================================
I0     a         port registers (warp, PC bits 24:4, mask, addresses)
I1     a+1       lowest active lane, both indexes and PC tags
read   a+2       both macros read from the I1 registers
I2     a+3       operand, the read word or a forwarded result
I3     a+4       update computed into the result register
I4     a+5       result written to the macro, event registered by the streams
=====  ========  ==========================================================

The read at a+2 misses the results written at a+3 and a+4, and gets an
undefined word for a result written to the same row at a+2. I2 therefore takes
its operand from the result register or from its one-edge-delayed copy when
their index matches, the younger first. The result of the instruction just
ahead is still being computed during I2. Its last address is that instruction's
own address, and I2 computes the delta against it, and I3 takes the stride and
confidence straight from the result register. This one-cycle loop (stride
compare, confidence update and result register) is the trainers' critical
path. The valid bits are flops, set by the write at I4.

Stream engine and throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~

``l1pf_stream_engine`` registers the event of I4 (the per-warp event when both
trainers have one), then matches its key against all streams and either
updates the matching stream or allocates one. Allocation compares all pairs of
streams at once to find the victim within the cycle. Answers from the filter
and the useful and unused events are registered at its input and routed to
their stream by number. One adder, shared by all streams, computes the
answered stream's next line.

Each ``l1pf_stream`` keeps its state in clock-gated flops and reports whether
it is eligible to offer. The offer comes from a register. The stream on offer
drives ``cand_addr`` while the next one is chosen round-robin among the other
eligible streams. An offer is held until the filter takes it.

``l1pf_throttle`` registers ``l1_missq_count``, counts 256-cycle epochs from
the end of a core reset, keeps the issued and useful counts of each stream and
registers each stream's effective degree.

Candidate filter and in-flight table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===============================================================
Stage  Work
=====  ===============================================================
C0     handshake with the stream engine, gated by credit and the quiet
       period
C1     tag read request, compare with the 32 in-flight lines and with
       the candidate in C2
C2     compare with the four tag words, answer, victim and binding
C3     request register and one spare, ``l2_req_*``
=====  ===============================================================

C0 takes a candidate only when more in-flight entries are free than there are
candidates in C1 and C2, so the candidate always finds an entry at C2. Entries
held by requests in C3 are already counted as taken. C0 takes nothing during
the quiet period.

C1 asks for the tag read port whenever C2 will be free. The read happens at the
edge at which the candidate moves to C2. The in-flight and C2 comparisons of C1
are registered with it and count as present at C2.

C2 compares the four tag words in its first cycle and keeps the result while it
waits, which is safe because only C2 writes tags. It decides at the first edge
at which the C3 spare is empty, P2 holds no lookup or invalidate of its set and
no flush, and no hit at the head of the response queue is being kept from the
data array by a fill beat. At that edge it answers the stream, and an issued
candidate writes its tag word, marks the way pending, binds the lowest free
in-flight entry and loads C3, or the spare when C3 is full. C2 waits only on
registered state, and ``l2_req_ready`` feeds only C3.

An in-flight entry holds its line and way, and is freed at the edge that
writes the second beat of its line. The north register looks up the entry of
its beat's ID in the cycle after the beat is taken.

Tag array
~~~~~~~~~

The four tag macros share a read address, taken by the probe or by the
candidate. The probe wins the port, except that a candidate that was refused
at one edge wins at the next. A flush does not use the port.

The tag macros are written only by C2, at the edge of the reservation. The
same edge loads the written word ({tag, stream}) into a register. A read of
that set at that edge returns an undefined word from the macro, so the read
records which way was written, and at P2 and C2 the register's word replaces
the macro's word of that way. A later read gets the new word from the macro. Line states, discard flags and replacement pointers are
flops and are updated at the edges given in the interface specification.

Data array
~~~~~~~~~~

The single port performs one fill write or one drain read per edge. The
schedule, one slot per edge, is decided in the cycle before the edge. Beat 1
of a hit goes first, then a waiting fill beat, then the head of the response
queue. A miss at the head takes its slot without the array, and a fill can be written
at the same edge. When a fill keeps a hit at the head from the array, C2 makes
no decision at that edge, so no new request is bound while the hit waits. That
bounds a hit's wait to the 64 beats of 32 outstanding requests, since the L2
sends each beat once.

Fill beats are taken into the north register at any edge. A beat whose ID
names a live entry waits there, or in the skid register when the array is busy
with beat 1 of a hit, and is written with the set and way of its entry. A fill
waits at most one edge, which makes the north register and one skid register
enough, and the array moves one line every two cycles in any mix.

The head of the response queue is kept in four copies, one for each
back-to-back pair of data macros and placed beside it, and each copy drives
the address of its pair. The stages after the queue are these.

=====  ==========  ==================================================
Stage  Edge        Work
=====  ==========  ==================================================
P3     t           array read of beat 0 (slot t)
P4     t+1         beat 0 registered beside the macros, beat 1 read
P5     t+2         beat 0 in the output register on the west edge
=====  ==========  ==================================================

A miss passes the same three stages without an array read and leaves zeros.

Probe
~~~~~

=====  ========  ==========================================================
Stage  Edge      Work
=====  ========  ==========================================================
P0     a         port register
P1     m         tag read, m = a+1 unless a candidate has priority
P2     m+1       compare, line state update, response into the queue
=====  ========  ==========================================================

An uncontended lookup taken at edge 0 reads the tags at 1, reaches the queue at
2, takes slot 3 and is on the port from edge 5, one cycle inside the limit of
6. ``l1_probe_ready`` is a register, loaded at each edge from the number of
lookups that P0, P2 and the queue hold after that edge and from the
candidate's priority at the following edge. It stays high while that number
is two or less, so at most three lookups are outstanding and the three-entry
queue cannot overflow. P0 never has to hold two operations.

The credit covers the ready loop. With hits offered in every cycle, each hit
waits one edge at the head, so a hit taken at edge 0 is counted until its
last slot at 5, and the registered ready makes its place usable again only
at edge 6. Each place then serves one lookup in six edges, and three places
match the array's one hit every two edges, so lookups alone drain a line
every two cycles. The first signed-off layout allowed two outstanding
lookups, which gave two in five cycles (about 0.4 lines per cycle). The
queue sits after P2, so the deeper queue and the higher threshold leave the
uncontended probe-to-data latency at 5 cycles. Under a burst of hits beat 0
leaves 6 cycles after its lookup is taken, which is contended and outside
the limit's condition.

Fill and quiet period
~~~~~~~~~~~~~~~~~~~~~

A fill beat taken at edge f is in the north register in cycle f, where the
in-flight entry named by its ID gives the set and way, or shows that no live
entry has that ID. A stale beat is dropped and counted. A live beat is written
at f+1, or later behind beat 1 of a hit, from the north register or the skid.
The write of the second beat of an entry frees the entry and makes the line
valid, or invalid if it was marked for discard, at the same edge.

After a core reset an 11-bit counter runs for 1,152 cycles, and C0 takes no
candidate while it runs. No entry is bound in that time, and a fill that
arrives for a request made before the reset names no live entry and is
dropped. The L2 must answer within that time, which the integration notes
require. The counter stops when it reaches 1,152. Base revision 1 ended the
period after 1,024 cycles, and its metal revision 1 moved the end to 1,152
in metal. Base revision 2 has the longer period in its RTL.

Counters and APB registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

``l1pf_counters`` registers the twelve event lines and then counts them. A
counter read loads the selected counter into a core-side holding register,
which has no reset because the handshake qualifies it.

``l1pf_apb_regs`` holds the configuration registers, the response
registers and the REVISION register. The base revision in REVISION[15:8] is a
constant of the RTL, 2 for this base, which reads 0x0000_0200. Each bit of the metal revision in REVISION[7:0] comes
from ``l1pf_metal_tie``, which instantiates a TIEHIx1 and a TIELOx1 and drives
the bit from one of them as its parameter says. Synthesis and the layout keep
both cells and the bit net, so the read multiplexer reads a net that can be
moved from one cell of its pair to the other in metal. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are loaded at the
edge at which a response starts, because the 5 ns input and output budgets at a
10 ns period leave no time for a path from an APB input to an APB output.

Crossings between the two clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Structure
   * - core internal reset (STATUS bit 0)
     - core to APB
     - ``l1pf_sync``, two flops
   * - configuration, 19 bits
     - APB to core
     - ``l1pf_cdc_handshake``, data held in the source until acknowledged
   * - counter number, 4 bits
     - APB to core
     - ``l1pf_cdc_handshake``, second instance
   * - counter value, 32 bits
     - core to APB
     - holding register loaded at the handshake's load, read after the
       acknowledge
   * - ``core_rst_n``, ``apb_rst_n``
     - pin to domain
     - ``l1pf_reset_sync``

The handshake starts a new request only after it sees the acknowledge low,
keeps its data register unchanged while the destination can take it, and takes
a request that is high when the destination leaves reset as a new one. These
rules keep it safe across a reset of either side.


Clocks and modes
----------------

============  =========================  =============================  ==========
Clock         ``func``, level ``l1pf``   ``func``, level ``l1pf_1ghz``  ``shift``
============  =========================  =============================  ==========
``core_clk``  1.111 ns (900 MHz)         1.0 ns (1.0 GHz)               10 ns
``apb_clk``   10 ns, asynchronous        10 ns, asynchronous            10 ns
``scan_en``   0                          0                              1
============  =========================  =============================  ==========

The constraints take the ``core_clk`` period from ``CORE_PERIOD_PS`` (1111 ps
when it is unset, 1000 for the faster grade), and the bounds on the clock and
reset crossings follow it. Synthesis and the layout flow use 1000 ps.

Both modes use 33 ps of setup and 8 ps of hold uncertainty, 5% derates on
cells and nets and 10% on the macros, which have a typical view only. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C).

Scan
  Each functional flop becomes a mux-D scan flop, and ASAP7 scan flops have
  no asynchronous clear. Flops are swapped to SDFH after the floorplan and
  stitched by location after the first global placement into nine chains,
  ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``core_clk`` and chain 8 on
  ``apb_clk``, so no chain mixes clocks. Synchronizer and reset synchronizer
  flops stay off the chains. The same stage places an AND2x2 of each chain
  tail and ``scan_en`` beside the output buffer of its scan output, so the
  scan outputs are 0 outside shift, as the RTL drives them. ``scan_en`` is
  set by case analysis in the sign-off modes and left free in the flow's
  constraints, so that shift paths get hold repair.

  Once the clock tree stands, and before its timing repair, the tree stage
  stitches the chains again in the order of a walk of the tree. The walk
  takes the flops of one leaf buffer or clock gate together, in a short
  run, and goes on to the nearest subtree, so consecutive leaf runs are
  siblings that share all but their last tree level. A link then shares
  nearly all of its two clock paths, and common path pessimism removal
  takes the derates off it. The direction of each run is chosen from the
  hold slack of its links at FF, timed after the tree, since arrivals
  within a chain differ by under a picosecond while unshared derates cost
  about 12 ps. The chains are cut from the walk at equal lengths for each
  clock. Only scan input nets and the first input of each scan output's
  AND change, and the tree is not touched. The chain record of the tree
  stage is the one that the scan checks and the hand-off use.

Clock gates
  ``l1pf_clock_gate`` instantiates ``ICGx1_ASAP7_75t_L`` with its test enable
  on ``scan_en``. Gates sit on the state of each stream, each in-flight entry,
  the north and skid registers, the registers beside the data macros and the
  output register, and the APB configuration and read data registers.

Macro clocks
  The 14 macros need 50 ps of hold on all inputs at all corners. Their clock
  pins hang on the ``core_clk`` register tree, not on a separate tree, and
  are clocked ahead of the flops that launch into them. That gives hold
  margin at the macro inputs and time on the read paths. Each macro has a
  BUFx12f of its own beside its clock pin, fed from the tree net that brings
  it closest to 40 ps ahead at FF and 60 ps ahead at SS. The nets tried are
  the six nearest at each of the three levels above the leaf buffers, and
  one that leaves the macro under 5 ps ahead at either corner is taken only
  where none other is. Where none of them leaves the macro 5 ps ahead at
  both corners, or within 5 ps of its lead at FF, the six nearest nets of
  the fourth level are tried as well. Setup into the macros keeps over
  100 ps at 1.0 GHz with these leads. Larger leads (50 ps at FF) removed
  nearly every hold cell on the macro inputs but loaded the upper tree nets
  and made the input port registers later, which cost more cells than they
  saved. Flops and clock buffers are LVT, and SLVT is used only where a path
  needs it, at most 28% of cells.

Hold repair
  Every layout keeps at least +7 ps of hold at FF above the 8 ps
  uncertainty, at both grades and in both modes, since hold inside the block
  reads 4 to 6 ps worse in the shader core's flat timing, and an end at
  +7 ps then keeps at least 1 ps there. Sign-off holds every level to it
  with a goal on the hold slack at FF.

  The tree stage repairs hold on placement estimates and the route stage on
  global-route estimates, both to 7 ps above the 8 ps uncertainty, and the
  ECO stage repairs the ends under 6 ps on its own extraction to 7 ps. Each
  figure is 5 ps plus the 90th percentile of the amount by which the stage
  reads hold above sign-off's extraction at FF over the ends under 30 ps,
  measured on base revision 2's first routed layout: 1.8 ps on placement
  estimates, 1.5 ps on global routes and 1.4 ps on the ECO's extraction.
  The base keeps +7.3 ps with them. They aim under +7 ps, so a later change
  made with them alone can end below it, and the goal then fails. They stay
  as they are because the base's layers are compared with their digests.


Resets
------

Each domain has ``l1pf_reset_sync``, two flops that synchronize assertion and
release of its reset pin alike, followed by one register that is the domain's
internal reset. No flop has an asynchronous clear. The domain's ready outputs
are low exactly while the internal reset is high, so they fall at the edge at
which it rises and rise at the edge at which it falls. All other flops reset
synchronously from the internal reset, one edge later, and
the first transfer after the reset completes one edge after the ready outputs
rise. No port can therefore take a transfer while the logic behind it is in
reset. The port behaviour is in the interface specification (Resets).

A core reset alone clears the trainer valid bits, the streams, the throttle,
the filter stages, the in-flight table, the line states and pointers, the probe
pipeline and response queue, the counters and the core copy of the
configuration, and starts the quiet period. Requests outstanding at the L2 are
forgotten. Their fills are dropped as stale, and the quiet period keeps their
IDs unused until the L2 has answered them. The APB domain keeps its registers.

An APB reset alone returns the APB registers to their reset values, drops the
source side of both handshakes and ends a counter read under way without a
response. The core keeps running on its copy of the configuration until the
transfer that follows the end of the reset brings the reset values.

The core reset must last until the APB domain has seen it and withdrawn any
request that it had open to the core. Counter reads then see the error
response and no stale request reaches the core after its reset:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Step
     - Longest time
   * - pin to internal reset (two flops, the register, one cycle of
       metastability)
     - 4 core cycles, 4.4 ns
   * - internal reset to STATUS bit 0 (capture and two flops)
     - 3 APB cycles, 30 ns
   * - APB domain withdraws its snapshot request
     - 1 APB cycle, 10 ns
   * - withdrawal reaches the core domain
     - 3 core cycles, 3.3 ns
   * - total
     - 47.8 ns, 43 core cycles

The minimum is 48 core cycles (53.3 ns), which leaves five cycles of margin.
The APB reset must be sampled low at one edge at least, which two cycles
guarantee with the synchronizer's extra cycle, then clear the domain in one
edge. One cycle of margin gives a minimum of 4 APB cycles (40 ns). Both clocks
must run during either reset, since the synchronizers sample the pins.

After either reset the configuration reaches the core within 80 ns of the
edge r at which that reset ends. The longest case is a core reset that ends
with a configuration request raised just before edge r. That transfer must
finish its four phases before the one that the end of the reset asks for can
start, and the APB domain asks for it within three APB cycles of edge r, well
inside the steps below:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Step
     - Longest time
   * - open request seen, word loaded and acknowledge raised
     - 3 core cycles, 3.3 ns
   * - acknowledge seen, request withdrawn (capture, two flops, the
       register)
     - 3 APB cycles, 30 ns
   * - acknowledge withdrawn and seen low, release ends (the core's three
       cycles fall within the first APB cycle)
     - 3 APB cycles, 30 ns
   * - new request raised
     - 1 APB cycle, 10 ns
   * - request seen and the configuration loaded
     - 3 core cycles, 3.3 ns
   * - total
     - 76.7 ns at 900 MHz, 76 ns at 1.0 GHz

After an APB reset no transfer is open, so the request rises at edge r+1 and
the configuration is loaded within 3 core cycles of it, 13.3 ns after edge r.


Memory release
--------------

The memory release withdraws ``fakeram_256x128``, on which the data array was
planned as four macros. The array is rebanked onto eight ``fakeram_256x64``
with the same {set, way, beat} address and the same latency, read data one
edge after the read, and the pipeline stages keep their timing.

A build script copies the installed ASAP7 platform to the build folder with the
LEF, Liberty and Verilog of ``fakeram_256x128`` left out and all other files
unchanged, and records the hash of each file copied. The whole flow reads that
copy. A release check fails if the shape is in the copy or is an instance in
any netlist or layout. Its test cases contain the shape, and the check is
seen to fail on them.

The rebank is shown equal in behaviour by running the sustained workload twice:
once on the eight-macro array and once on a test-only array built from four
behavioural models of the withdrawn shape, each holding 128 bits of a beat at
the same latency. All block outputs are compared in each cycle.


Floorplan
---------

The RTL is frozen at 24 streams, and the outline is fixed from the frozen
netlist (35,563 cells, 8,163 flops). Later RTL changes need a reason from a
report, a review or a failing test, and keep this outline.

=====================================  ============================
Item                                   Value
=====================================  ============================
macro area                             8 x 702.2 + 280.9 + 234.1
                                       + 4 x 102.1 = 6,541.5 um2
standard cells after synthesis         5,007.5 um2
growth of the flops into scan flops    595.1 um2
taps                                   130.6 um2
core area at 56% utilization           (6,541.5 + 5,007.5 + 595.1
                                       + 130.6) / 0.56 = 21,919 um2
core height, on the 0.27 um rows       sqrt(21,919 / 1.5) = 120.9,
                                       so 120.96 um
core width, 3:2, on the site grid      181.44 um
core area                              21,947 um2, 55.9% utilized
core margin                            3.24 um east and west,
                                       2.16 um north and south
die                                    187.92 x 125.28 um,
                                       23,543 um2
=====================================  ============================

The floorplan script holds these figures as constants and prints the
utilization that the netlist gives on them. The clock tree, hold repair and
timing repair grow into the remaining 44% (59.2% utilization in the routed
layout of the first whole sign-off run).

Macro placement
  Macros are placed by a script that finds them by master name. Positions are
  the lower-left corners from the core's lower-left corner, with H the core
  height, snapped to the 0.054 um site and the 2.16 um macro grid. Each macro
  has a 1.08 um halo, and a channel where cells are placed is 16.2 um wide, so
  its rows are 14.04 um long and get taps. A gap under 15 um carries a
  placement blockage and is used for routing only.

.. list-table::
   :header-rows: 1
   :widths: 30 14 24 32

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - data, both rows, columns 0 and 2
     - R0
     - 16.2, 65.984
     - H - 43.2, H - 86.4
   * - data, both rows, columns 1 and 3
     - MY
     - 32.992, 82.776
     - H - 43.2, H - 86.4
   * - per-warp trainer
     - R0
     - 115.768
     - 0
   * - inter-warp trainer
     - MY
     - 124.2
     - 0
   * - tags, ways 0 and 2
     - R0
     - 16.2, 44.704
     - H - 105.84
   * - tags, ways 1 and 3
     - MY
     - 22.352, 50.856
     - H - 105.84

The data macros form a cluster of two rows of four in the north-west corner,
99.3 by 85.2 um with the west channel, because their 512-bit buses go north to
the L2 fill port and west to the L1 fill port. All their pins are on one edge
(M4), and each row holds two back-to-back pairs (R0 then MY). The west channel
between the core edge and column 0 holds the L1 output registers, the middle
channel between the pairs serves columns 1 and 2, and column 3 faces the open
core. The north and skid registers and the registers beside the macros sit at
these three pin faces, and each copy of the queue head sits beside its pair.
The two rows are 1.2 um apart, a routing-only gap.

The trainers stand back to back on the south edge, east of the data cluster,
since the band under the cluster is lower than the tables. The tags sit under the data cluster as two
back-to-back pairs with a 16.2 um channel between them, between the probe pins
and the data macros. The stream engine, throttle and filter fill the centre,
the in-flight table lies under the north edge east of the cluster and the APB
registers along the south edge.

Pins
  Pins on the west edge use M4 and M6, on the north and south edges M5 and
  M7. Signals route on M1 to M7, supplies on M8 and M9. Release 1.0 placed
  the pins in the spans below by connectivity. Since then every signal pin
  keeps release 1.0's layer and rectangle, so that the block drops into the
  same place in the shader core at both grades. The pin stage reads them from
  ``flow/pin_places.tcl``, which ``make pin-places`` generates from release
  1.0's pin stage.

=====  =========================================  ==========================
Edge   Ports                                      Span
=====  =========================================  ==========================
west   ``l1_fill_*`` (515)                        beside the data cluster
west   ``l1_probe_*``, ``l1_missq_count`` (43)    from mid-tag height to the
                                                  cluster
west   ``lsu_*`` (176)                            below the probe pins
north  ``l2_fill_*`` (520)                        over the data cluster
north  ``l2_req_*`` (40)                          east of the cluster
south  ``scan_*`` (19), clocks and resets (4),    west to east, in that order
       ``apb_p*`` (81)
=====  =========================================  ==========================

The densest span, 515 pins over about 88 um beside the cluster, needs one pin
every 0.17 um against the 0.048 um M4 track pitch.


Spare cells
  Spare cell groups stand on a 20.16 um grid over the standard-cell area, so
  that a metal-only change finds gates near any logic. A stage after global
  placement puts a group at each grid point that is not on a macro, its halo
  or a blockage, 46 groups in all (8 of the 9 by 6 points fell on macros),
  and fixes them in place before detailed placement. In the base layout the
  farthest logic cell is 14.5 um from the centre of a group.

  Each group holds the same mix, in two rows of about 3.1 by 0.54 um: two
  INVx1, an INVx2, a BUFx2, a BUFx4, a NAND2x1, two NOR2x1, an AND2x2, an
  OR2x2, an XOR2x1, an AO22x1 (with an inverter it serves as the multiplexer,
  since the library has no MUX2), an AOI21x1, an OAI21x1 and a DFFHQNx1.
  The gates take the threshold flavour that the placed logic uses most,
  counted at insertion (RVT, 19,733 cells against 5,623 LVT and 2,653 SLVT),
  and the flop stays LVT like every other register. Every input is tied to a
  TIELOx1 of its row and every output is open. The flop's clock pin is on the
  clock of the domain around it before the clock tree is built, so the tree
  builder takes it as a sink: 45 groups on ``core_clk`` and the one nearest
  the middle of the APB registers on ``apb_clk``.

  =============================  ==========================================
  Item                           Base layout
  =============================  ==========================================
  groups                         46, on a 20.16 um grid
  spare cells                    690 (644 gates, 46 flops), 1.59% of the
                                 43,421 placed cells
  tie cells                      92
  area                           73.1 um2, 77.1 um2 with the ties
  farthest logic cell            14.5 um from a group
  =============================  ==========================================

  The spare gates, their tie cells and tie nets are dont_touch, so repair,
  resizing, hold repair and the timing ECO stage leave them alone. The flops
  are not dont_touch, because the tree builder must connect their clock pins,
  and the fixed placement keeps them in place. No spare is on a scan chain. A
  check after every stage from the spare stage on holds each spare to the
  record made when it was fixed (master, place, orientation and ties) and
  fails on a missing, moved, resized or untied spare.

Revision tie pairs
  The eight TIEHI and TIELO pairs of the metal revision stand side by side
  beside the APB registers (x 154.7 to 160.1 um, y 4.05 to 7.02 um), both
  cells dont_touch and fixed. The placer would put the unloaded cell of each
  pair anywhere, so the spare stage moves it beside its partner. A netlist
  check shows that each ``apb_prdata[k]`` register, k = 0 to 7, reads its bit
  net and that both cells of each pair are there and placed together.

Power grid
----------

Cell rows are fed by M1 rails with M2 followpins. Straps on M5, M6 and M7 at a
5.4 um pitch join them to a mesh of M8 and M9, which covers the whole block at
the same density over the macros as elsewhere. The M9 straps are 1.6 um wide
at a 5.4 um pitch. They are the block's supply pins, so they keep release
1.0's width and places at both grades. M8 carries straps 0.48 um wide and 0.06 um apart, VSS and VDD in
turn, because metal under 0.5 um wide needs only 0.04 um of spacing. Each net
so covers 44% of M8, against 30% with straps 1.6 um wide. Where a cell row
runs on more than half a pitch past its last strap beside a macro, the grid
adds an M5 strap at the row's end, since the macros' clock buffers stand
there.

Each macro has a grid of its own that carries its current from its M4 supply
pins up to the M8 straps over it, on M5 straps, M6 straps 0.288 um wide and M7
straps 0.544 um wide. The M5 and M7 straps stand in VSS and VDD pairs centred
on the macro, because sign-off feeds each supply pin of a macro at its middle.
The M6 to M7 and M8 to M9 vias use the cut pitches that the kit's rules
require. The grid's pins are on M9.

Each pitch below, in um, holds one VSS and one VDD strap. At 1.0 GHz a
register file draws about 10 mW at sign-off, a data macro 6.2 mW over three
times the area. The tag macros carry the densest load in the block, so their
M5 and M7 straps are closer than elsewhere. Their M6 pitch stays at 2.16 um,
because M6 is the only horizontal layer that signals can take over them. The
tag macros stand back to back, so their grids keep a narrow halo, which leaves
each macro the straps beside its neighbour.

=============================================  ========  ====  ====  =====  =======
Macro                                          M5 width  M5    M6    M7     Halo
=============================================  ========  ====  ====  =====  =======
``fakeregfile_32x46``                          0.216     1.08  2.16  1.296  0.3 um
``fakeregfile_128x64``, ``fakeregfile_64x64``  0.312     2.7   2.7   2.7    1.08 um
``fakeram_256x64``                             0.312     4.32  5.4   5.4    1.08 um
=============================================  ========  ====  ====  =====  =======

The inter-warp table's grid has a 0.6 um halo on its top edge. With the full
halo three core M7 straps above it ended 8 nm into an M8 VDD strap, too little
for a via, and now they end on the whole strap and take their via there.

The block is fed at points on its M9 straps where the shader core's grid reaches
it, not along whole straps. The points lie on a 30 um square array starting
15 um from the core's lower-left corner, each moved to the nearest M9 strap of
its net, and the integration notes give them to the chip team. Sign-off ir
drives the block from these points. The M9 straps under them keep the
positions of release 1.0, since the shader core's grid reaches the block
there.

Static IR drop is judged at SS (0.63 V, 100 C), where the timing targets stand,
against 3% per rail, 18.9 mV. The macro power is estimated at 3 mW for each
``fakeram_256x64`` and 4 mW for each register file, 48 mW for the 14 macros.
These are estimates, since the macros have no power model. The
cells' power comes from the workload's activity at sign-off. The eight data
macros put about 24 mW (38 mA at 0.63 V) into the 99.3 by 85.2 um cluster,
nearly 3 W/mm2, the densest load in the block. With feed points 50 um apart
its drop was estimated at about 6%. The drop scales with the square of the
feed pitch, so 30 um gives about 6% x (30/50)\ :sup:`2` = 2.2%, inside the 3%
budget. The 1.0 GHz grade holds each rail to 2.25% (14.2 mV), the block's
share of 3% when the shader core's grid carries 1000/900 of its current, and
scales the macro estimates by 1000/900 to 3.34 and 4.45 mW.

Sign-off adds each macro's Liberty power at the workload to these estimates.
At 1.0 GHz the block draws 118.8 mW (base revision 2, run release-1.3), and
the drop at SS is 11.1 mV, 1.77% on VDD and 12.8 mV, 2.04% on VSS, both at
tag way 1. At 900 MHz the same layout draws 107.0 mW and drops 10.0 mV,
1.59% and 11.6 mV, 1.83%. Release 1.1's grid, which releases 1.2 and 1.3 keep,
dropped 6.4 mV at most at a data macro and 10.9 mV at a standard cell. Most of the
drop lies in the mesh between the feed points: with the M8 and M9 mesh taken
as ideal, the router's estimate puts a tag macro at about 1.7 mV.


Metal-only changes
------------------

A change made after the base layers are fixed (wells, implants, diffusion,
poly and contacts, and so the cells, their places and their threshold
flavours) may change only the wiring. It uses the spare cells and the tie
pairs, adds, removes, moves or resizes no cell, swaps no flavour and leaves
the fill, the supply layers M8 and M9 and the vias V7 and V8 as they are.

The change is written as a list of connections (``connect INSTANCE PIN NET``
and ``disconnect INSTANCE PIN``) on the names of the base's routed netlist.
The RTL, model and testbench changes that it carries out are a patch applied
to a copy of the sources, and synthesis of the copy gives the reference
netlist that the changed layout must equal. The flow then works on the base's
routed database:

1. The list is applied. It is refused where it would add, remove, move or
   resize a cell, touch a cell that is neither a spare nor a tie cell other
   than to move one of its pins between nets, leave a net with two drivers
   or with loads and no driver, or reach a supply net. The spares that it
   uses lose dont_touch. The tie nets and tie cells keep it.
2. The nets whose pins changed are routed in a scratch design read from the
   DEF, in which every other net is held as special wiring, so that no other
   wire, via or clock trunk moves.
3. Their wiring is spliced into the base's DEF, and the final database,
   netlist and GDS are written from it.
4. The new DEF is compared with the base section by section, and the GDS
   layer by layer. Everything but the changed nets must be identical. The
   spare check holds every spare to the base's record, with the spares that
   the list uses free of their ties.

Metal revision 1 of base revision 1
  Release 1.2 shipped the first metal change, on base revision 1. It held
  the scan outputs at 0 outside shift with spare ANDs, ended the quiet
  period after 1,152 cycles with a spare OR2 and NOR2, and set metal
  revision 1. It used 11 of the 690 spare cells and the tie pair of
  revision bit 0 and routed 42 nets again. Base revision 2 has both changes
  of function in its RTL, and release 1.2 builds from its own commit.

The trial change on base revision 2
  Base revision 2 is proved to take a metal change by a trial that is not
  shipped. It sets metal revision bit 0, so that REVISION reads
  0x0000_0201, by the patch ``eco/trial.patch`` and the connection list
  ``eco/trial.connections``. The list moves the bit net from its TIELO to
  its TIEHI and gives the TIELO a net of its own
  (``trial_tie_low_0``), so that no cell is left without a connection. It
  names only the tie cells, the bit net and its own net, which are the
  same in every build of the base, and touches three nets.
  ``make signoff`` makes the change on the base's routed layout and signs
  it off at 900 MHz as level ``l1pf_metal_trial``, with the base's limits,
  a frozen table against the base and the change's goals: no cell added,
  removed, moved or resized, and no more nets routed again than the list
  touches.

Later metal revisions
  A metal revision of base revision 2 starts from the base's routed layout,
  or from that of the last metal revision, takes spares from the groups
  near its logic (the hand-off list gives every spare cell's instance,
  master, function and place), and sets the next metal revision by moving
  revision bits to the other cell of their pair.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 900 MHz
     - 1.0 GHz
   * - core period less setup uncertainty
     - 1,111 - 33 = 1,078 ps
     - 1,000 - 33 = 967 ps
   * - LSU and probe inputs, 500 ps outside
     - 578 ps to the first register
     - 467 ps
   * - L1 fill outputs, 445 ps outside
     - 633 ps from the last register
     - 522 ps
   * - L2 request and fill, 610 ps outside
     - 468 ps each way
     - 357 ps each way
   * - APB, 5 ns each way at 10 ns
     - 4,967 ps each side
     - the same
   * - macro read, clock to data
     - 218 ps typical, 240 ps with the 10% derate (estimate)
     - the same
   * - macro setup and hold
     - 50 ps each
     - the same

No path runs from an APB input to an APB output, since it would have -33 ps.
The port budgets of the faster grade are the same delays outside the block,
so the block keeps 111 ps less of each cycle at every port.

Each port therefore meets a register directly, with at most a few gates
between (the probe ready register, the C3 valid register). Inputs are driven
by ``BUFx2_ASAP7_75t_L`` and outputs carry 4 fF.

The paths that set the floorplan and the pipelines are these.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Path
     - Logic and wire
     - Budget at 900 MHz and 1.0 GHz
   * - P2
     - tag macro read, last-write substitution, 28-bit compare, hit-way encode,
       wire to the four queue-head copies beside the data macros
     - 1,078 - 240 = 838 ps and 967 - 240 = 727 ps, including the copies'
       setup
   * - C2
     - tag macro read, compare, answer, victim choice, tag write enable
     - 788 ps and 677 ps to the tag macro inputs
   * - trainer loop
     - stride compare, confidence update, result register
     - one cycle
   * - P5
     - beat 0 from beside the macros to the output register on the west edge,
       across at most one pair and one channel
     - one cycle
   * - fill write
     - north register, in-flight lookup, address selection, data macro inputs
     - 1,028 ps and 917 ps

The macro figures rest on a typical-only model and are estimates.


Wide-memory layout
------------------

The wide-memory layout ``l1pf_w256`` is the same block on other memories: the
data array stands on two ``fakeram7_256x256`` single-port macros of the
installed kit in place of the eight ``fakeram_256x64``, with the ports,
outline, pins, supply pins and feed points of base revision 2. It is built at
900 MHz only, as its own sign-off level, and either layout fits the shader
core's slot. Base revision 2 does not change.

Selection
  The define ``L1PF_W256``, set by the design file ``design_w256.json``,
  selects the wide array in ``l1pf_data_array``, the revision constants in
  the package and the model's REVISION value. With the define off, the
  sources give the base's synthesized netlist bit for bit. What only the
  wide layout reads lies apart: its constraints in ``constraints/w256/``,
  its layout settings and data array placement in ``flow/w256/``, and its
  sign-off levels ``l1pf_w256`` and ``l1pf_w256_metal_trial``. ``make``
  builds it with ``VARIANT=w256`` in ``build/w256/``.

Organisation
  The two macros hold 256 rows of 512 bits, the eight macros' organisation.
  The row is {set, way, beat} as in the base. Macro 0 holds bits 255:0 and
  macro 1 bits 511:256 of each beat, and both are read or written at the
  same edge with the same address. The head of the response queue is kept
  in two copies, one beside each macro, which drive its 8 address pins. The
  pipeline, the slot schedule, the arbitration between fills and drains and
  the latencies are those of the base: probe accepted to first data beat in
  5 cycles, one line filled or drained every two cycles. The macro has the
  256x64's Liberty template and timing (218 ps clock to output, 50 ps setup,
  typical view only).

Revision
  REVISION reads 0x0001_0100: layout variant 1 in bits 23:16, base revision 1
  of that variant in bits 15:8 and metal revision 0 in bits 7:0. The base
  reads 0x0000_0200.

Macro placement
  The macros are 33.25 x 84.0 um, and all 523 signal pins of each (256 read
  data, 256 write data, 8 address, chip enable, write enable, clock) lie on
  the left edge on M4 at a 0.144 um pitch. They stand where the eight stood,
  in the north-west corner with their top on the macro grid below the core's
  top edge, back to back: macro 0 in R0 at x = 16.2 um with its pins toward
  the west channel, and macro 1 in MY 0.072 um east of it with its pins
  toward the open core east of the array. The tags, the trainers, the halos,
  the blockages, the spare groups and the revision tie pairs follow the
  base's rules.

The choice of the pin walls rests on this track budget, made before the
first placement. Over the 84 um of a wall there are 1,750 M4 tracks and 1,312
M6 tracks. A 16.2 um channel has 450 M3, 337 M5 and 253 M7 tracks. Over a
macro only M5 to M7 are open, less its own straps (about 18% of M5, 14% of M6
and 23% of M7). The north pins of ``l2_fill_data`` stand in three groups, 128
bits over the west channel, 256 over the middle of the array and 128 east of
it, and ``l1_fill_data`` leaves on the west edge beside the array.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Demand
     - Back to back (chosen)
     - Face to face
   * - pins on the walls
     - 523 in the west channel, 523 toward the open core
     - 1,046 in one middle channel, pins of equal height meeting on M4
   * - cells beside the walls
     - 256 read registers and the 512 output registers in the west
       channel, 256 read registers east of macro 1
     - 512 read registers and the write data fan-out in the middle channel
   * - bits crossing a macro on M5 to M7
     - 256 drain bits and 192 fill bits westward, 64 fill bits eastward: 512
       over both macros (45% of M6 over a macro)
     - 512 drain bits and 64 fill bits westward, 64 fill bits eastward: 640
       over the west macro (57% of M6 over it)

Back to back gives each wall a channel of its own, as dense as the base's
middle channel (556 pins), and the least crossings, so it is chosen. The
choice was judged at global route of the first placement, as below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Global route of the placed design
     - Base revision 2
     - Back to back
     - Face to face
   * - usage, all layers
     - 12.59%
     - 13.62%
     - 13.86%
   * - usage of M6
     - 16.77%
     - 22.87%
     - 20.34%
   * - wire
     - 352,931 um
     - 376,380 um
     - 382,413 um
   * - tightest gcell
     - 108%
     - 118%
     - 121%
   * - die above 100%
     - 0.1%
     - 0.9%
     - 0.9%

No layer overflows in any of the three. The face-to-face figures come from a
placement made for the comparison alone and are not part of the flow. The
congestion map of the chosen floorplan is ``doc/congestion_w256.png``.

Power grid
  The M8 and M9 meshes, the supply pins and the feed points are the base's.
  A wide macro draws about 22 mW at 900 MHz (the 19.8 mW estimate of the
  specification and 2.6 mW of Liberty power, both estimates) over
  2,793 um2, 8.0 uW/um2 against the 256x64's 8.8 uW/um2, so its grid keeps
  the 256x64's straps: M5 0.312 um wide at a 4.32 um pitch and M6 and M7 at
  5.4 um, with the 1.08 um halo. Each rail is held to 2.34% at SS, the
  block's share of the 3% that it shares with the shader core's grid.

Trial metal change
  The wide layout is proved to take a metal change by a trial that is not
  shipped: metal revision bit 0 set by the same patch and connection list as
  the base's trial, so that REVISION reads 0x0001_0101, made on its routed
  layout and signed off as level ``l1pf_w256_metal_trial`` with the limits
  of ``l1pf_w256``, a frozen table against its routed DEF and the goals of
  the base's trial.

Compact layout
--------------

The compact layout ``l1pf_compact`` is base revision 2's design, with the
eight ``fakeram_256x64``, the same RTL and the same ports, on an outline
19.6% smaller, for a shader core that gives the prefetcher a smaller slot.
The block is placed in each of the 132 shader cores, so its area is paid 132
times. Revision 2 is closed at 1.0 GHz, so that one netlist and one layout
serve both grades, level ``l1pf_compact`` at 900 MHz and
``l1pf_compact_1ghz`` at 1.0 GHz, as the base does. It drops into revision
1's place. The base and the wide-memory layout do not change.

Selection
  The define ``L1PF_COMPACT``, set by the design file
  ``design_compact.json``, selects only the revision constants in the
  package and the model's REVISION value. With the define off the sources
  give both released layouts' netlists bit for bit. What only the compact
  layout reads lies apart: its layout settings and pin script in
  ``flow/compact/``, its feed points in ``signoff/l1pf_compact_feeds.toml``
  and its sign-off levels ``l1pf_compact``, ``l1pf_compact_1ghz`` and
  ``l1pf_compact_metal_trial``. It reads the base's constraints. ``make``
  builds it with ``VARIANT=compact`` in ``build/compact/``.

Revision
  REVISION reads 0x0002_0200: layout variant 2 in bits 23:16, base revision 2
  of that variant in bits 15:8 and metal revision 0 in bits 7:0. Revision 1
  (0x0002_0100) is release 1.5's layout at 900 MHz alone. It stays buildable
  from commit 0ca29e1, and ``runs/release-1.5-compact-digests.txt`` holds
  the digests of its synthesized and final netlists, routed DEF and GDS, so
  that a shipped copy can be identified. The source builds revision 2 alone.

Drop-in
  Revision 2 keeps revision 1's outline, pins (names, layers and places),
  supply pins and feed points. ``make signoff`` builds release 1.5's compact
  abstract from its commit in a clone, checks that clone's layout against
  the digests, and compares revision 2's abstract with it as the base's is
  compared with release 1.1's, together with the feed point file
  (``make VARIANT=compact handoff``). The comparison is seen to fail on one
  pin moved a track (``make VARIANT=compact handoff-compare-moved-fails``).

Period
  The compact layout is synthesized and laid out at 1,000 ps, as the base
  is. The port budgets at 1.0 GHz are the base's: 967 ps after the 33 ps
  uncertainty, 467 ps from an LSU or probe input to its first register,
  522 ps from the last register to an L1 output and 357 ps at an L2 port.
  Revision 1, closed at 1,111 ps, gave -44.4 ps at 1.0 ns in sign-off's
  timing (run compact-2).

=====================================  ============================
Item                                   Value
=====================================  ============================
macro area                             6,541.5 um2, as the base
standard cells after synthesis         5,007.5 um2 by the base's
                                       accounting (4,929.8 um2 in the
                                       compact layout's own netlist)
growth of the flops into scan flops    595.1 um2
taps on the smaller core               about 104 um2
core area at 70% utilization           (6,541.5 + 5,007.5 + 595.1
                                       + 104) / 0.70 = 17,498 um2
core, 3:2, on the rows, sites and      162.00 x 108.00 um (400 rows,
2.16 um macro grid                     75 macro grid steps), 17,496 um2
core margin                            3.24 um east and west,
                                       2.16 um north and south
die                                    168.48 x 112.32 um, 18,924 um2,
                                       19.6% less than 23,543 um2
=====================================  ============================

The outline is the target and is fixed exactly, since it is the shader core's
slot; 70% is how it was derived. The floorplan script holds it in the
compact layout's settings and prints what the netlist gives on it (69.6%
with revision 2's netlist, synthesized at 1,000 ps). The requirements' starting utilization of 56%
stays the base's, at both grades, and the wide layout's. The compact layout
departs from it by design, because a smaller outline for the same netlist is
its purpose. The macros take 37% of the core, so the rows outside macros and
halos are filled to about 60% at the floorplan, where the base's were about
40%.

Macro placement
  The macros stand by the base's rules and script, which place them from the
  core's height: the data cluster of two rows of four back-to-back pairs in
  the north-west corner (rows at y = H - 43.2 and H - 86.4, here 64.8 and
  21.6 um, columns at x = 16.2, 32.992, 65.984 and 82.776 um), the tags
  under it by the west edge (y = H - 105.84 = 2.16 um, x = 16.2, 22.352,
  44.704 and 50.856 um) and the trainers on the south edge east of the
  cluster (x = 115.768 and 124.2 um), since the 21.6 um band under the
  cluster is lower than the tables. Other arrangements of the eight data
  macros were weighed against the buses. One row of eight with its pin
  channels needs 199 um, more than the core is wide. Columns turned on
  their side put the M4 pins on the top and bottom edges, where no
  horizontal track reaches them. The two rows of four keep the fill bus
  under its pins on the north edge and the drain bus beside its pins on the
  west edge, as in the base, so they are kept.

What changes is the band under the cluster. In the base it is 34.6 um high
and holds the tags, with the intake, the probe and part of the in-flight
table and filter under and beside them. Here it is 21.6 um, the tags fill it
from 2.16 um to 18.96 um, and the 2.6 um above them is a routing-only gap.
The intake and probe cells therefore sit in the 16.2 um channel between the
tag pairs and east of the tags under the cluster, still within 20 um of
their west pins, and the part of the in-flight table and filter that the
band cannot hold moves into the channels and east of the cluster.

The first budget was made from the base's first placement, whose channels
have the same width and height, and the compact netlist's areas, with the
growth from synthesis to placement of the base (1.21). Revision 1 showed two
of its regions wrong, and the table below gives the budget as corrected from
revision 1's placement and revision 2's (run compact-2). Rows are the row
area outside the macros' halos; the figures are revision 2's placed
standard-cell area and density, at 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 42 12 12

   * - Region
     - Rows
     - Carries
     - First budget
     - Revision 2
   * - west channel, 16.2 x 86.4 um beside columns 0
     - 1,306 um2
     - the 512 L1 output registers and their port buffers, the north,
       skid and read registers of columns 0 and the read registers of
       most of columns 1 to 3, whose 384 read bits cross columns 0 and 1 on
       M6 (626 um2 of the data array)
     - 580 um2, 44%
     - 788 um2, 60.3%
   * - middle channel, 16.2 x 86.4 um between columns 1 and 2
     - 1,213 um2
     - the pins of four macros with part of their north and skid
       registers, and at its foot the tag array's state registers and
       compare (380 um2), between the read pins of tags 2 and 3 and the
       pair address registers that the hit way drives
     - 590 um2, 49%
     - 768 um2, 63.3%
   * - band under the cluster, 99.5 x 21.6 um
     - 1,455 um2
     - the four tags, the intake, the probe, the in-flight table (357 um2)
       and the filter (206 um2)
     - 880 um2, 60%
     - 884 um2, 60.8%
   * - east of the cluster, 62.5 x 108 um
     - 6,017 um2
     - the trainers and the stream engine, throttle, counters and APB
       registers, the north registers of columns 3 and the rest of the
       filter
     - 3,840 um2, 64%
     - 3,536 um2, 58.8%

The first budget put the tag compare in the band and expected the base's
bus wire. The tag array's state and compare stand at the foot of the middle
channel instead, where the tag read data of ways 2 and 3 and the hit way's
loads meet, and the read registers of columns 1 to 3 stand by the output
registers in the west channel, so the read data crosses the array before
its register rather than after it. Fences that held the data registers
beside their macro pins and the tag registers in the band (run compact-2)
brought the data bus wire near the first budget but cost 42 to 82 ps of
setup at placement on the tag array's state paths and raised the global
router's first overflow by half, because this placer keeps every other cell
out of a fenced box. The compact layout therefore places without guides, and
the corrected budget above is what it holds: the band and the east meet the
first budget, and the channels carry the data registers and the tag compare
at about 60%.

The stream engine is the largest unit (1,766 um2 of 4,930 um2 after
synthesis, 36%), then the data array (833 um2), the tag array, the in-flight
table and the filter (426, 417 and 412 um2), the counters (352 um2), the two
trainers (253 and 252 um2), the intake (83 um2), the APB registers
(65 um2) and the probe (45 um2), from ``scripts/unit_areas.py``, which gives a
cell to the unit of the registers that its output reaches first.

Over a macro only M5 to M7 are open, less the macro's own straps. The read
data of columns 1 to 3 (384 bits) crosses columns 0 and 1 on M6 toward the
west channel, about 34% of the 1,128 free M6 tracks over a macro's 84 um.
The fill bits come down over the macros on M5 and M7. The hit way reaches
the four copies of the address register beside the pairs, and the tag read
data (4 x 46 bits) reaches the compare at the foot of the middle channel.
The first budget expected the base's routed wire on each bus. Revision 2
carries 11,148 um of write data against the base's 1,395 um, because its
north and skid registers stand a median 17 and 8 um from their macro's pins
and a tenth of them 38 um or more, 34,274 um of read data against
28,485 um, with the read registers a median 50 um from their macro's pins,
most of them by the output registers in the west channel, 2,326 um of
address and control, and 2,764 um and 2,002 um on the ``l2_fill_data`` and
``l1_fill_data`` pins, the last three as in the base (``scripts/bus_wire.py``,
run compact-2). The buses are reported, not held to a target. A channel
where cells are placed is at least 15 um wide, and the spare groups, the
revision tie pairs, the halos and the blockages follow the base's rules.

Pins
  Every port keeps the base's edge, layer and shape, and each edge keeps the
  base's order of pins. The pin stage's script for the compact layout
  (``flow/compact/pin_places.tcl``) spreads each group over the span that its
  logic takes in this floorplan, in the base's proportions, and puts each pin
  on a track of its layer, at least two tracks from the last pin of its layer.
  ``make pin-compare`` holds the pins to the base's by name, layer, edge and
  order.

=====  =========================================  ==========================
Edge   Ports                                      Span
=====  =========================================  ==========================
west   ``l1_fill_*`` (515)                        beside the data cluster,
                                                  24.76 to 107.98 um
west   ``lsu_*``, ``l1_probe_*``,                 under the cluster, 2.00 to
       ``l1_missq_count`` (219)                   22.76 um
north  ``l2_fill_*`` (520), ``l2_req_*`` (40)     the base's places, over
                                                  and east of the cluster
south  ``scan_*``, clocks, resets, ``apb_p*``     2.00 to 166.67 um, the
       (104)                                      base's proportions
=====  =========================================  ==========================

Power grid
  The base's grid is laid on the new outline: the rails, the M5, M6 and M7
  straps at 5.4 um, the dense M8 straps, the M9 straps 1.6 um wide at a
  5.4 um pitch, which are the supply pins, and each macro's own grid. The
  same power flows through 80% of the area, so the current density is 1.25
  times the base's. The feed points keep the base's 30 um pitch and count:
  24 points on an array centred on the core, at x = 6 to 156 um and y = 9
  to 99 um from the core's lower-left corner, each moved to the nearest M9
  strap of its net, so that each carries the base's current and the shader
  core's grid still takes 0.66% at 900 MHz in front of them. Each rail of the
  block is held to 2.34% at 900 MHz and to 2.25% at 1.0 GHz, the base's
  1.0 GHz share, since the block then draws 1000/900 of its current through
  the same points. Before revision 1's first layout, the drop estimate on the
  placed compact design (``make VARIANT=compact ir-estimate
  IR_STAGE=detail_place IR_POWER=`` the base's sign-off power of level
  ``l1pf``), with the base's instance power at 900 MHz and the macro
  estimates, gave
  11.3 mV (1.80%) on VDD and 11.5 mV (1.83%) on VSS, both at a tag macro,
  against 1.74% and 1.71% for the base's routed layout by the same estimate.
  The estimate is within a few percent of sign-off's drop on the base, so the
  strap pitches under M9 stay the base's. Before revision 2's first routed
  layout the same estimate at 1.0 GHz on its placement (revision 1's
  sign-off instance power scaled by 1000/900, the 1.0 GHz macro estimates of
  3.34 and 4.45 mW) gave 2.00% on VDD and 2.03% on VSS, both at a tag macro,
  so revision 2 keeps the grid (run compact-2).

Clock tree and hold
  The clock plan is the base's. The tree stage can clock the registers that
  capture chosen input ports ahead of the mean register arrival, from which
  the port budgets count (``input_lead_ports`` and ``input_lead`` in the
  layout's settings): the registers of each leaf get a buffer of their own,
  fed from the tree net of the first three levels that brings them nearest
  that lead. It was tried on the compact layout's first layout with the 132
  ``lsu_addr`` registers 10 ps ahead, and is not kept, because the hold cells
  rose (run compact-1). Revision 2's stage hold margins serve the +7 ps at
  FF that every layout keeps (Hold repair), and were measured on its first
  routed layout (run compact-2): the tree and global routes keep the base's
  7 ps, and the ECO stage repairs the ends under 8 ps to 9 ps by its
  extraction, which reads at most 0.9 ps above sign-off's at the 90th
  percentile. The tree stage also hangs the data array's read and output
  gates on one tree net, and its north and skid gates on another
  (``shared_net_gates``), where the builder would split them: on revision 1
  the split took 4.6 ps of hold from the 512 read-to-output paths at FF
  (run compact-2).

Trial metal change
  The compact layout is proved to take a metal change by a trial that is not
  shipped: metal revision bit 0 set by the same patch and connection list as
  the other trials, so that REVISION reads 0x0002_0201, made on its routed
  layout and signed off as level ``l1pf_compact_metal_trial`` with the
  limits of ``l1pf_compact``, a frozen table against its routed DEF and the
  goals of the other trials.
