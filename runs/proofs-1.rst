Mutants of base revision 2 and their proofs
===========================================

Base revision 2 folds metal revision 1's function into the RTL (quiet period
of 1,152 cycles after a core reset, REVISION 0x0000_0200), which moves sign-off's
draw of mutants. Run proofs-1 drew the mutants of commit f815f27 with
``signoff run signoff/l1pf.toml --only mutants`` and proved both survivors
unobservable with ``make proofs`` at commit 3c84a7a.

The draw
--------

The check took 567 s and passed both bars::

    PASS  mutants      2 of 2 items passed, 567 s
            note: all: set aside by rule, without proof, and redrawn: 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 1 (all): rtl/l1pf_throttle.sv:94: bit 3 of a constant inverted in 'issued_count != 8'hff', in the logic of u_stream_engine.u_throttle.g_stream[4].issued_count (Yosys's $ne, pin B, bit 3 of 8)
            note: survivor 20 (all): rtl/l1pf_stream.sv:64: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_stream_engine.g_stream[23].u_stream.ahead (Yosys's $mux, pin B, bit 0 of 3)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw
     - Mutants
     - Caught
     - Survived
   * - all modules
     - 30 (one more set aside by rule and redrawn)
     - 28 (93.3%, bar 85%)
     - 2
   * - control logic
     - 20
     - 20 (100%, bar 70%)
     - 0

The survivors are the two of release 1.2, the first from the base's draw
and the second from the draw of metal revision 1's patched copy, whose
function the base now has. The testbench is locked, so both stay survivors
of the check.

The proofs
----------

Each proof is a miter of the RTL and a copy with the mutation applied by a
patch in ``tests/cases/mutants/``, read with read_slang and proved with sby
(``tests/formal/NAME.sby``). Both copies start from one arbitrary state with
reset asserted in the first cycle, and every input is free in every cycle.
The clock gates' enables are moved onto the registers, so that one global
clock serves, and an undecided task counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Survivor
     - Proof
     - Task and engine
     - Verdict
     - Time
   * - 1, stream 4's issued count stops at 247
     - ``throttle_issued_saturation.sby``
     - gap, abc pdr
     - PASS
     - 17 s
   * -
     -
     - miter, smtbmc z3 (k-induction, depth 6)
     - PASS
     - 5 s
   * - 20, a reset stream holds one line ahead
     - ``stream_ahead_reset.sby``
     - abc pdr
     - PASS
     - under 1 s

Times are sby's wall-clock figures from ``make proofs`` (22.5 s and 0.6 s for
the two files) on a machine shared with other runs.

Survivor 20 is proved on the stream unit with every input free. The miter
asserts that every output and every register but ``ahead`` are equal. A
stream turns valid only at its allocation, which also clears ``ahead``, and
``ahead`` is read only through ``eligible`` and a demand step, both of which
need ``valid``.

Survivor 1 is observable on the throttle alone, whose ``issued`` input may
rise in every cycle there: the copies part once stream 4 counts 248 issues in
one 256-cycle epoch. In the block, ``issued`` comes from the filter's answers.
The gap task takes the stream engine and the filter together
(``tests/formal/issue_path.sv``), with the probe, tag array, in-flight table
and L2 port left free, and proves that stream 4 never issues in two cycles in
a row, since a stream offers no new candidate until its last one is
answered. The miter task assumes that gap at the throttle's input and proves
every output and register of the two throttles equal, with stream 4's count
at most one more than half the cycles elapsed in the epoch (129 at its end).
The two tasks together cover the block, because both throttles see the same
``issued`` for as long as their outputs agree.

Planted cases
-------------

``make proofs-fails`` runs the same miters on two mutants that must be
observable, and passes only when each fails with a counterexample trace.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Planted mutant
     - Miter
     - Result
   * - ``stream_score_reset.patch``, score reset to 1
     - ``stream_ahead_reset.sby``
     - FAIL at step 1, trace written (under 1 s)
   * - ``throttle_saturation_1.patch``, stream 4's count stops at 1
     - ``throttle_issued_saturation.sby``
     - miter FAIL in the base case at step 4, trace written (1 s); gap PASS

Unchecked
---------

The gap task has no reachability witness for an issue. Any issue needs more
than the 1,152 quiet cycles after reset, so a cover trace would be well over
a thousand steps deep, and none was run. The second planted case shows that
the miter task sees a mutation of the count under the assumed gap. The
environment of the gap task is wider than the block, since the other units'
outputs are free, so its proof holds for the block.
