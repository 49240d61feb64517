l1pf interface
==============

l1pf is the L1 stream prefetcher of one shader core. It takes warp memory
instructions from the LSU, learns strides per warp and across warps, requests
the predicted lines from the L2 and keeps them in a 128-line prefetch buffer.
An L1 miss probes the buffer, and a hit is returned to the L1 as a fill. The L1
also uses the probe port to invalidate a line after a store and to flush the
buffer. This document gives the rules that can be seen at the ports and
registers.

Lines are 128 bytes. Addresses at the ports are 33-bit line addresses, and a
line moves as two 512-bit beats, beat 0 holding bytes 0 to 63. The set of a
line is address bits 4:0 and its tag is bits 32:5.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core domain reset, active low, asynchronous
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - none
     - APB domain reset, active low, asynchronous
   * - ``lsu_valid``
     - in
     - 1
     - core
     - An instruction is offered
   * - ``lsu_ready``
     - out
     - 1
     - core
     - The instruction is taken at this edge
   * - ``lsu_warp``
     - in
     - 6
     - core
     - Warp ID
   * - ``lsu_pc``
     - in
     - 32
     - core
     - PC of the instruction
   * - ``lsu_mask``
     - in
     - 4
     - core
     - Active lanes, bit i for lane i
   * - ``lsu_addr``
     - in
     - 132
     - core
     - Line address of lane i in bits 33i+32 to 33i
   * - ``l1_probe_valid``
     - in
     - 1
     - core
     - A probe operation is offered
   * - ``l1_probe_ready``
     - out
     - 1
     - core
     - The operation is taken at this edge
   * - ``l1_probe_op``
     - in
     - 2
     - core
     - 0 lookup, 1 invalidate line, 2 flush, 3 reserved (treated as lookup)
   * - ``l1_probe_addr``
     - in
     - 33
     - core
     - Line address of a lookup or invalidate, ignored for a flush
   * - ``l1_fill_valid``
     - out
     - 1
     - core
     - A response beat is on the port in this cycle
   * - ``l1_fill_hit``
     - out
     - 1
     - core
     - 1 for line data, 0 for a miss
   * - ``l1_fill_beat``
     - out
     - 1
     - core
     - Beat number
   * - ``l1_fill_data``
     - out
     - 512
     - core
     - Beat data, zero for a miss
   * - ``l1_missq_count``
     - in
     - 6
     - core
     - L1 miss-queue occupancy, sampled at each edge
   * - ``l2_req_valid``
     - out
     - 1
     - core
     - A line request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - core
     - The request is taken at this edge
   * - ``l2_req_addr``
     - out
     - 33
     - core
     - Requested line
   * - ``l2_req_id``
     - out
     - 5
     - core
     - Request ID, returned with both fill beats
   * - ``l2_fill_valid``
     - in
     - 1
     - core
     - A fill beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - core
     - The beat is taken at this edge
   * - ``l2_fill_id``
     - in
     - 5
     - core
     - ID of the request that the beat answers
   * - ``l2_fill_beat``
     - in
     - 1
     - core
     - Beat number
   * - ``l2_fill_data``
     - in
     - 512
     - core
     - Beat data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - APB
     - The transfer completes at this edge
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - Error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - Chain inputs, bits 7:0 shift on ``core_clk`` and bit 8 on ``apb_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs. Each is the chain tail ANDed with ``scan_en``, so it
       is 0 whenever ``scan_en`` is 0. The RTL drives them low


Conventions
-----------

Core ports are sampled and driven at rising edges of ``core_clk``, APB ports at
rising edges of ``apb_clk``. Edges are numbered in this document, and "cycle n"
is the clock period that begins at edge n. A value driven from edge n is seen
by the neighbour at edge n+1.

A transfer completes at an edge at which valid and ready are both high. Once
the sender raises valid, it holds valid and the payload until the transfer
completes. The only exception is a reset of the sender, and the block drops
``l2_req_valid`` without a transfer when its core domain enters reset. A
receiver may raise and lower ready whether or not valid is high. Input payloads
are read only at the edge where their transfer completes.

``l2_req_addr`` and ``l2_req_id`` carry no meaning while ``l2_req_valid`` is
low. While ``l1_fill_valid`` is low, ``l1_fill_hit``, ``l1_fill_beat`` and
``l1_fill_data`` keep the values of the last beat sent, except around a core
reset. A beat that reaches the output register at the edge k at which the
reset rises is loaded with ``l1_fill_valid`` low, and the reset clears
``l1_fill_hit`` and ``l1_fill_beat`` at edge k+1. ``l1_fill_data`` can take
the payload of one more beat at that edge (the next beat's data, or zeros
after a miss), and then keeps it. ``l1_fill_data`` is undefined after power-up
until the first beat.
The L1 must read the payload only while ``l1_fill_valid`` is high.


Instructions and training
-------------------------

``lsu_ready`` is high whenever the core domain is out of reset, and the block
takes one instruction per cycle. Each instruction taken is counted. It is trained when ``CTRL.enable`` is 1 and its mask is not zero,
otherwise it has no further effect. Training uses the address of the lowest
lane whose mask bit is set.

Instructions are trained one at a time in the order taken, each on the tables
as left by all earlier ones. An instruction updates one entry of each table:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Per-warp table
     - Inter-warp table
   * - Entries
     - 128
     - 64
   * - Index
     - {``warp``, XOR of ``pc[11:4]``}, the warp in the upper six bits
     - ``pc[9:4]`` XOR ``pc[15:10]``
   * - PC tag
     - ``pc[16:4]``
     - ``pc[24:16]``
   * - Fields
     - valid, tag, last address, stride (16-bit signed, lines), confidence
       (0 to 3)
     - valid, tag, base warp, base address, stride (14-bit signed, lines per
       warp), confidence (0 to 3)

In the rules below, A is the training address, W the warp, and a difference
of two addresses is taken as a 34-bit signed number. It fits a field when it
lies in the field's signed range.

.. list-table:: Per-warp update, with D = A minus the last address
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Update
   * - Entry not valid, or its tag differs from the PC tag
     - The entry becomes valid with this tag, last address A, stride 0 and
       confidence 0.
   * - D = 0
     - None.
   * - D fits 16 bits and equals the stride
     - Confidence rises by one, up to 3. The last address becomes A.
   * - Any other D
     - The stride becomes D if D fits 16 bits, else 0. Confidence becomes 0 and
       the last address A.

The last two rows give a confident result when the new confidence is at least
``TRAIN.conf_threshold`` and the new stride is not zero.

.. list-table:: Inter-warp update, with D = A minus the base address
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Update
   * - Entry not valid, or its tag differs from the PC tag
     - The entry becomes valid with this tag, base warp W, base address A,
       stride 0 and confidence 0.
   * - W is the base warp plus one (modulo 64), and D fits 14 bits and equals
       the stride
     - Confidence rises by one, up to 3. The base warp becomes W and the base
       address A.
   * - W is the base warp plus one (modulo 64), any other D
     - The stride becomes D if D fits 14 bits, else 0. Confidence becomes 0,
       the base warp W and the base address A.
   * - W is the base warp
     - None.
   * - Any other W
     - The base warp becomes W and the base address A. Stride and confidence
       are kept.

Only the two rows with W equal to the base warp plus one give a confident
result, when the new confidence is at least ``TRAIN.conf_threshold``, the new
stride is not zero and ``CTRL.iw_enable`` is 1.

A confident result becomes a training event with a key, the address A and the
stride. The per-warp key is {0, per-warp index} and the inter-warp key is
{1, inter-warp index}, and the inter-warp stride is sign-extended to 16 bits.
An instruction gives at most one event. When both results are confident, the
per-warp event is used and the inter-warp one is dropped.


Streams and throttle
--------------------

The block has NUM_STREAMS streams, numbered from 0. NUM_STREAMS is 24. A stream holds a valid bit, a
key, a stride S, the next line to offer, the number of lines ahead of demand
(0 to 7), a degree (0 to 7), a score (0 to 7), the issued and useful counts of
the current epoch (0 to 255), and whether it has a candidate in the filter.

An event with key K, address A and stride S is applied as follows. Line
addresses are added modulo 2\ :sup:`33`.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stream with key K
     - Effect
   * - Valid, with stride S and lines ahead
     - One line ahead is used (the count falls by one).
   * - Valid, with no lines ahead or another stride
     - The stream restarts with stride S, next line A+S and no lines ahead.
   * - None
     - A stream is allocated, the lowest-numbered stream that is not valid,
       else the valid stream with the lowest score, the lower number winning a
       tie. It gets key K, stride S, next line A+S, no lines ahead, degree
       ``DEGREE.init_degree``, score 4 and zero counts.

A restart or an allocation marks the stream's candidate in the filter, if it
has one, as stale. The answer to a stale candidate is ignored.

A stream may offer its next line as a candidate when it is valid, has no
candidate in the filter, has fewer lines ahead than its effective degree, and
``CTRL.enable`` is 1. Streams are offered in round-robin order. After a
stream is offered, the next offer goes to the first eligible stream above it in
number, wrapping to 0. An offer stays up until the filter takes it or the
stream is no longer eligible.

The filter answers each candidate with issued, present or retry. Issued and
present advance the stream. Its next line becomes the next line plus S and
one more line is ahead. Retry leaves it unchanged, and it offers the same line
again. When an answer and an event for one stream fall on one edge, the
event is judged on the state before the answer. A restart or allocation then
discards the answer, and otherwise both apply.

The score of a stream rises by one, up to 7, when a line it requested is hit
by a lookup (useful), and falls by one, down to 0, when a valid line it
requested is replaced without a hit (unused). Both at once leave it unchanged.
These events go to the stream number stored with the line, whatever stream
holds that number by then.

Every 256 cycles, counted from the end of a core reset, each stream's degree
is recomputed from the counts of the epoch that ends. Issued counts the
stream's answers issued and useful its useful events.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Condition at the end of an epoch
     - Degree
   * - issued not zero, useful x 4 at least issued x 3, degree below
       ``DEGREE.max_degree``
     - rises by one
   * - issued not zero, useful x 2 below issued, degree above 1
     - falls by one
   * - any other
     - unchanged

The counts then restart from zero, and an answer or useful event at the edge
that ends the epoch counts in the new epoch. A lowered degree stops new
candidates and cancels none in the filter.

The effective degree of a stream is its degree, limited to
``DEGREE.throttle_degree`` while the sampled ``l1_missq_count`` is above
``THROTTLE.missq_threshold``. A sample takes effect within two edges.


Candidates and L2 requests
--------------------------

A candidate passes the filter stages C1 and C2 and, if issued, waits in C3 for
``l2_req_ready``. It is answered at C2.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Answer
     - When
   * - present
     - At the decision a way of its set holds the line in any state other than
       invalid (see Prefetch buffer), or in the cycle before its tag read a
       live request held the line or the candidate in C2 had the same line.
   * - retry
     - Not present, and all four ways of its set are pending or draining.
   * - issued
     - Any other case. The candidate takes the lowest-numbered free request ID
       and reserves a way of its set (see Replacement), and both are held
       until the line's second beat is written.

The filter takes at most one candidate per cycle and makes at most one request
per cycle. It takes no candidate for 1,152 cycles after a core reset ends
(the quiet period; 1,024 cycles in base revision 1 before its metal
revision 1), and
``l2_req_valid`` stays low for at least that many cycles after a core
reset. The time from an instruction to the requests that it causes
is not part of the interface.

Each request names a line that no outstanding request and no way of the buffer
holds. At most 32 requests are outstanding, one for each ID, and an ID is used
again only after both beats of its previous request have been taken.


Prefetch buffer
---------------

The buffer has 32 sets of 4 ways. Each way holds a line in one of four states:
invalid, pending (requested, not yet filled), valid or draining (hit by a
lookup, being read out). A pending line also carries a discard flag. Reset
leaves all ways invalid.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - From
     - Event, at the edge named
     - To
   * - invalid or valid
     - reserved by an issued candidate, at C2
     - pending, discard clear
   * - pending
     - second beat written
     - valid, or invalid if the discard flag is set
   * - valid
     - lookup hit, at the lookup's P2 edge
     - draining
   * - draining
     - beat 1 read from the data array
     - invalid
   * - valid
     - invalidate of the line, or flush, at its P2 edge
     - invalid
   * - pending
     - invalidate of the line, or flush, at its P2 edge
     - pending, discard set
   * - draining
     - invalidate of the line, or flush
     - draining, unchanged

When an invalidate or flush and the second beat of the same pending line fall
on one edge, the line becomes invalid. A set does not hold two ways of one
line in a state other than invalid.

Replacement
  Each set has a pointer to one of its ways, 0 after reset. The way reserved
  is the first invalid way found from the pointer upward (wrapping), else the
  first valid way in the same order. Pending and draining ways are not
  reserved. The pointer then moves to the way after the reserved one. A
  valid line that is reserved this way is an unused line of the stream stored
  with it.

A lookup or candidate that reads the tags at the edge of a reservation sees
that reservation.


Probe operations
----------------

The probe port takes lookups, invalidates and flushes, one per cycle at most,
and handles them in the order taken. Only a lookup gives a response.

Timing
  An operation taken at edge a enters the port register P0. A lookup or
  invalidate reads the tag set at edge m, the first edge after a at which it
  gets the tag read port. It gets the port unless a candidate has priority,
  which a candidate has at the edge after one at which it asked for the port
  and did not get it. A flush needs no read and leaves P0 at m = a+1. The
  operation takes effect at edge m+1 (its P2 edge) on the line states as they
  stand after edge m.

Ready
  ``l1_probe_ready`` is high in cycle n when the core domain is out of reset,
  at most two lookups are in P0, P2 or the response queue in cycle n, and it
  is not the case that P0 holds an operation in cycle n while a candidate has
  priority at edge n+1. A lookup is in P2 in cycle m, and in the response
  queue from its P2 edge up to the slot of its last beat (below). At most
  three lookups are therefore outstanding. Invalidates and flushes are not
  counted.

Lookup outcome
  At its P2 edge a lookup hits when a valid line of its set has its tag. The
  line becomes draining, and a useful event goes to its stream. A lookup that
  finds its line pending, with or without the discard flag, misses and is
  counted as late. One that finds it draining, or does not find it, misses.
  A miss changes nothing in the buffer.

Invalidate and flush
  An invalidate acts on the way of its set that holds its line in any state
  other than invalid, and a flush acts on all 128 ways, with the transitions
  of the table above. Neither gives a response.

Responses
  A hit gives two beats in consecutive cycles, beat 0 then beat 1, with
  ``l1_fill_hit`` 1 and the line's data. A miss gives one beat with
  ``l1_fill_hit`` 0, ``l1_fill_beat`` 0 and ``l1_fill_data`` all zeros.
  Responses leave in the order in which their lookups were taken. The L1
  cannot stall them.

Response slots
  Responses wait in a three-entry queue from their P2 edge. The data array and
  the output are scheduled in slots, one per edge, and a beat scheduled in
  slot t is on the port in cycle t+2 (``l1_fill_valid`` rises at edge t+2).
  The slot at edge t is chosen in cycle t-1 from the oldest response that has
  passed its P2 edge (the head):

  1. If slot t-1 was beat 0 of a hit, slot t is its beat 1, read from the
     array. A fill beat that waits is written later.
  2. Otherwise, a miss at the head takes slot t. A fill beat may be written
     at the same edge.
  3. Otherwise, a hit at the head takes slot t for beat 0 if no fill beat
     waits in cycle t-1. If one waits, the array writes it at edge t, the hit
     keeps waiting, and C2 makes no decision at edge t.

  A response leaves the queue at its last slot.

Latency
  A lookup taken at edge a that finds the probe pipeline and the queue empty,
  gets the tag port at a+1 and meets no waiting fill beat takes slot a+3 and
  raises ``l1_fill_valid`` for beat 0 at edge a+5, against a limit of 6. A hit
  gives beat 1 at a+6. An uncontended lookup takes 5 cycles, hit or miss.
  A lost tag port adds one edge, once at most. A waiting fill beat delays a
  hit by one edge for each beat written ahead of it, and while a hit waits,
  C2 makes no decision and no new request is bound. At most 32 requests are
  outstanding with two beats each, and fill contention adds at most 64 edges.
  Beat 0 therefore leaves by edge a+70 when no other lookup is outstanding at
  edge a. Each of the two other lookups that the ready rule allows can hold
  the array for 64 fill beats and its own two beats, so beat 0 leaves by edge
  a+202 in any case.

Throughput
  Lookups that hit, offered in every cycle with no fill beat waiting and no
  candidate taking the tag port, drain one line every two cycles. In that
  steady state each hit waits one edge at the head of the queue, so a hit
  taken at edge a has its last slot at a+5, and the ready register adds one
  edge before its place can be taken again. Each place therefore serves one
  lookup in six edges, and the three that the rule allows match the array's
  rate of one hit every two edges exactly. Beat 0 then leaves at a+6.
  Starting from an empty pipeline, three lookups taken at consecutive edges
  give beat 0 after 5, 6 and 7 cycles.


L2 fills and the data array
---------------------------

``l2_fill_ready`` is high whenever the core domain is out of reset. A beat taken at edge f is checked in cycle f against its ID. If the ID
names no live request, the beat is dropped and counted as stale. Otherwise it
waits from cycle f and is written to the reserved way at the first edge that
is not a hit read, older beats first. With the array free it is written at
edge f+1. A fill beat waits at most one edge behind beat 1 of a drain, and
the north register and one skid register hold all waiting beats.

The L2 must send each beat of a request exactly once. Beats of one request
may come in either order and need not be adjacent. The line is complete at the
edge at which a beat is written while the other beat number has already been
written, and the request's ID is then free. A repeated beat is outside the
protocol. While its request is live it is written again and takes an array
slot, so the latency bounds under Probe operations do not hold for it, and a
repeat taken in the cycle before its line completes can be written after the
line has become valid.

The data array moves one line every two cycles in any mix of fills and
drains, since a line takes two edges either way.


Registers
---------

The registers are 32 bits wide at byte addresses, on an APB3 slave on
``apb_clk``. A response starts at the first edge at which ``apb_psel`` is high
and the transfer has none started, whether that edge ends the setup phase or
falls in the access phase. At that edge a write takes effect and the read data
and response are loaded into the output registers. ``apb_pready`` is high from
that edge, so a register access ends the setup phase at edge s and completes
at s+1, with no wait state. The master must keep ``apb_psel`` high until the
transfer completes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 16 48

   * - Address
     - Name
     - Access
     - Reset value
     - Fields (reset value)
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0003
     - [0] enable (1), [1] iw_enable (1)
   * - 0x004
     - TRAIN
     - RW
     - 0x0000_0002
     - [1:0] conf_threshold (2)
   * - 0x008
     - DEGREE
     - RW
     - 0x0000_0162
     - [2:0] init_degree (2), [6:4] max_degree (6), [10:8] throttle_degree (1)
   * - 0x00C
     - THROTTLE
     - RW
     - 0x0000_0030
     - [5:0] missq_threshold (48)
   * - 0x010
     - ID
     - RO
     - 0x4C31_5046
     - "L1PF"
   * - 0x014
     - STATUS
     - RO
     - 0x0000_0002
     - [0] core domain in reset (0 with the core out of reset), [1]
       configuration transfer busy
   * - 0x018
     - REVISION
     - RO
     - 0x0000_0200
     - [23:16] layout variant (0), [15:8] base revision (2), [7:0] metal
       revision (0)
   * - 0x100 + 4n
     - COUNTERn
     - RO
     - 0 after a core reset
     - n = 0 to 11, see Counters

Bits not listed read as 0 and ignore writes. A write to a read-only address, or
any access to an address not in the table, completes with no wait state,
``apb_pslverr`` 1, no effect and read data 0. All other accesses have
``apb_pslverr`` 0. Write responses carry read data 0.

Revision
  REVISION identifies the layout. The layout variant is 0 for the base on
  eight 256x64 data macros, 1 for the wide-memory layout on two 256x256 and
  2 for the compact layout, the base's design on the smaller outline.
  The base revision counts the sets of base layers of that variant, and the
  metal revision the changes made in metal alone on one base. No field
  depends on a reset or on any other register, and each reads the same in
  every access. The value in the table is that of the base, base revision 2
  with no metal change. The wide-memory layout reads 0x0001_0100 (variant 1,
  base revision 1, metal revision 0) and the compact layout 0x0002_0200
  (variant 2, base revision 2, metal revision 0). Release 1.2 read
  0x0000_0101 (base revision 1, metal revision 1), and release 1.5's compact
  layout 0x0002_0100 (its base revision 1).

Configuration transfer
  The core uses a copy of CTRL, TRAIN, DEGREE and THROTTLE. The whole
  configuration is sent to it after each write, when the APB reset ends and
  when the APB domain sees the core domain leave reset. The core copy changes
  at one ``core_clk`` edge, all fields at once, no later than 80 ns after the
  write completes, and from that edge the core uses the new values. After
  either reset the configuration reaches the core within 80 ns of that
  reset's edge r (see Resets). STATUS bit 1 is 1 from the write until the
  transfer that carries it has fully returned. Once it reads 0, the core uses
  all values written before. Steps taken inside the window may use the old or
  the new values. The core copy holds the reset values from a core reset until
  the next transfer reaches it.

Counter reads
  A counter read takes a snapshot of the counter in the core domain and holds
  ``apb_pready`` low until it arrives, which takes 4 to 7 wait states. The
  value is the counter at one ``core_clk`` edge between the start of the
  response and its completion. While STATUS bit 0 is 1 (a synchronized copy of
  the core domain's reset), a counter read completes with no wait state,
  ``apb_pslverr`` 1 and read data 0. A counter read that is waiting when that
  bit rises gets the same response, starting at the first edge at which a
  STATUS read would return bit 0 as 1.


Counters
--------

The twelve counters are 32 bits, wrap at 2\ :sup:`32`, are cleared by a core
reset and count the events below. A counter changes within two edges of its
event.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - n
     - Name
     - Counts
   * - 0
     - accepted
     - Instructions taken on the LSU port
   * - 1
     - trained
     - Training events used by the streams
   * - 2
     - streams
     - Stream allocations
   * - 3
     - requests
     - Requests taken on the L2 request port
   * - 4
     - present
     - Candidates answered present
   * - 5
     - lookups
     - Lookups at their P2 edge
   * - 6
     - hits
     - Lookups that hit
   * - 7
     - late
     - Lookups that found their line pending
   * - 8
     - useful
     - Useful events (equal to hits)
   * - 9
     - unused
     - Valid lines replaced without a hit
   * - 10
     - stale
     - Fill beats dropped because their ID named no live request
   * - 11
     - dropped
     - Invalidates and flushes that changed at least one line from valid to
       invalid or set a discard flag that was clear


Resets
------

Each domain has an internal reset, a register behind a two-flop synchronizer of
its reset pin. It rises at the third or fourth edge of its clock after the pin
falls and falls at the third or fourth edge after the pin rises. Let k be the
edge at which a domain's internal reset rises and r the edge at which it falls.

* The domain's handshake outputs (``lsu_ready``, ``l1_probe_ready``,
  ``l2_fill_ready`` and ``l2_req_valid`` for the core, ``apb_pready`` for APB)
  and ``l1_fill_valid`` are low from edge k to edge r. No transfer completes
  at edges k+1 to r.
* Work still inside the domain at edge k+1 is lost, including a transfer
  that completed at edge k. An instruction not yet trained causes no event, a
  lookup whose response has not left gets none, and a response under way
  stops at edge k. Requests that the L2 took before the reset are answered by
  fills that are dropped as stale.
* The domain's state is cleared at edge k+1 and held so until edge r. The
  core domain's ready outputs are high again from edge r, so its first
  transfer can complete at edge r+1. In the APB domain the first response
  starts at edge r+1 and completes at r+2.

Both clocks must run during either reset. ``core_rst_n`` must stay low for at
least 48 ``core_clk`` cycles and ``apb_rst_n`` for at least 4 ``apb_clk``
cycles. The two resets may come in any order and may overlap.

A core reset alone clears the training tables, the streams, the filter, the
in-flight requests, the line states, the probe pipeline, the response queue,
the counters and the core copy of the configuration, and starts the quiet
period. The APB domain sees it within three ``apb_clk`` cycles through STATUS
bit 0, and sends the configuration again once it sees the core domain leave
reset. Until that transfer arrives the core runs on the reset values.

An APB reset alone returns the registers to their reset values, abandons a
counter read under way and sends the reset values to the core when it ends.
The core keeps its copy until that transfer arrives. A transfer left waiting
for ``apb_pready`` gets its response at edge r+1 if ``apb_psel`` is still
high, and then behaves as a new access.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Lookup and fill of one line
     - The lookup hits when the line's second beat was written at or before its
       tag read edge m. With a free array the beat taken at edge f is written
       at f+1, so a lookup taken at or after edge f hits, and one taken
       earlier that gets the tag port at once misses and counts as late.
   * - Lookup of a pending line
     - Miss, counted as late. The fill goes on and the line becomes valid.
   * - Lookup of a draining line
     - Miss, not late. The drain goes on.
   * - Two lookups of one line, back to back
     - The first hits and drains the line. The second finds it draining (or
       invalid once the drain ends) and misses. The beats leave in three
       consecutive cycles, the hit's two and then the miss.
   * - Lookup and fill on the data array
     - A waiting fill beat goes first at any edge that is not beat 1 of a
       hit. A fill waits at most one edge, a hit waits while fill beats wait,
       and the latency bound above holds. Misses do not wait for fills.
   * - Invalidate or flush and a pending line
     - The discard flag is set. The request goes on, its beats are written and
       the line becomes invalid when the second one is, with no useful or
       unused event.
   * - Invalidate or flush and a valid line
     - The line becomes invalid with no unused event.
   * - Invalidate or flush and a draining line
     - No change. The drain completes and the line becomes invalid. The
       response, which belongs to a lookup taken earlier, carries the data
       from before the invalidate.
   * - Invalidate or flush and the completing fill of one line, same edge
     - The line becomes invalid.
   * - Invalidate or flush and a candidate in C1
     - The candidate reads the tags at the operation's P2 edge or later and is
       answered on the state after the operation. A line that was valid is
       now invalid and can be requested again. A line that was pending is
       still in flight, and the candidate is answered present.
   * - Invalidate or flush and a candidate in C2
     - C2 makes no decision while P2 holds an operation on its set or a
       flush, and then decides on the new state.
   * - Invalidate or flush and a candidate in C3
     - Its line is pending and gets the discard flag. The request still
       goes to the L2 and the filled line is dropped.
   * - Candidate and a line in flight, in C2 or in C3
     - Present. The stream advances and no second request is made.
   * - Two streams on one line
     - The candidate that reaches C2 first decides. If it is issued or
       present, the later one is present. If it is answered retry, a later
       candidate that read the tags while it was in C2 is still answered
       present, and the first stream offers the line again.
   * - Fill with an ID that names no live request
     - Taken and dropped, counted as stale. Fills in the quiet period are
       dropped this way, since no request is live.
   * - Tag read and reservation of one set, same edge
     - The read sees the reservation.
   * - Reservation at C2 and a P2 operation of the same set
     - C2 waits while P2 holds a lookup or invalidate of its set, or a flush.
       A way hit at P2 cannot be reserved at the same edge, and a draining
       way is not reserved.
   * - Lookup or invalidate and a candidate on the tag port
     - The probe operation reads first. A candidate that was refused reads at
       the next edge, and a probe operation waits at most one edge.
   * - Configuration write during traffic
     - The core switches all fields at one edge within 80 ns of the write's
       completion. Candidates in the filter finish. A new init_degree applies
       to later allocations and a new max_degree at the next epoch end. The
       other fields apply from the switching edge.
   * - Counter read during a core reset
     - Completes at once with ``apb_pslverr`` 1 and read data 0 once STATUS
       bit 0 is 1. A counter read that is waiting when that bit rises gets the
       same response, starting at the first edge at which a STATUS read would
       return bit 0 as 1. After the reset the counters read from zero.
   * - APB access started before the APB internal reset ends
     - No response while in reset. At edge r+1 a response starts if
       ``apb_psel`` is high, in the setup or the access phase, and the
       transfer completes at r+2 with its write taking effect at r+1.
   * - Instruction, operation or request at the edge where a core reset rises
     - Taken at edge k and then lost, as under Resets.


Bench figures
-------------

The testbench prints each figure on a separate line as ``FIGURE name value``
with the value to two decimals.

``FIGURE train_rate``
  Instructions taken per cycle on the LSU port while ``lsu_valid`` is high in
  each cycle, ``CTRL.enable`` is 1 and no mask is zero, so that each
  instruction taken is trained. The limit is at least 1.00.

``FIGURE line_rate``
  Lines moved through the data array per cycle while fills and hits both
  wait. It is half the sum of the fill beats written (beats taken with a live
  ID) and the hit beats sent, divided by the cycles of the window. The limit is
  at least 0.50.

``FIGURE probe_to_data_cycles``
  The longest latency among uncontended lookups, from the edge at which the
  lookup is taken to the edge at which ``l1_fill_valid`` rises for its beat 0.
  The design gives 5 against a limit of 6.

``FIGURE drain_rate``
  Lines sent on the L1 fill port per cycle while a lookup that will hit is
  offered on the probe port in every cycle and no fill beat arrives. At least
  24 lookups of valid lines are offered back to back. The window opens at
  the edge at which beat 1 of the first hit is sent and closes at the edge at
  which beat 1 of the last hit is sent, and the figure is the number of hits
  in the window after the first, divided by its cycles. The limit is at least
  0.50.

``FIGURE fill_rate``
  Lines completed in the data array per cycle while the L2 offers a beat of a
  live request in every cycle and no lookup waits. At least 24 requests are
  answered back to back, two beats each. A line is completed at the edge at
  which its second beat is written, which with no lookup waiting is the edge
  after the beat is taken. The window runs from the completion of the first
  line to that of the last, and the figure is the number of lines completed
  in the window after the first, divided by its cycles. Because
  ``l2_fill_ready`` stays high, the L2 sets the pace at the port. Each line is
  therefore looked up afterwards, and a line counts only if that lookup hits
  with the data sent, so a beat lost or written to the wrong way lowers the
  figure and fails the run. The limit is at least 0.50.

``FIGURE request_rate``
  Requests taken on the L2 request port per cycle over a burst of 32
  requests, made by eight confident streams of distinct lines, while every
  request ID is free at the start, ``l2_req_ready`` is high and no probe
  operation is offered. ``DEGREE.init_degree`` is 4 or more, so the streams
  hold enough lines ahead, and no set receives more than four lines of the
  burst, so no candidate is answered retry. The window runs from the edge of
  the first request of the burst to that of the 32nd, and the figure is 31
  divided by its cycles. The requirement is one request per cycle, which the
  testbench holds the figure to. A stream has one candidate in the filter at
  a time and offers the next one five cycles after the last was taken, so
  fewer than five offering streams give less than one request per cycle.
