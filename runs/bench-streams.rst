Exact checks of the stream engine
=================================

The first mutant run caught 18 of 30 mutants over all modules and 12 of 20
in control logic, against 26 and 14. Nearly every survivor lay in the stream
engine and the throttle (stream matching, the degree, the throttle's epoch
rule, score replacement) or in the tag array's replacement order and
discard. The bench checked each L2 request only against the set of lines
that some confident stream may request, so none of these faults was seen.

A twelfth run, test=streams, now predicts from a model of all 24 streams the
exact set and order of the requests of each step, with fills held until the
step's requests are out, and checks the counters over APB after each phase.
Its phases cover allocation, degree changes over epochs, throttling at,
above and below the miss-queue threshold, stride restarts, replacement by
score, discard of pending lines, the per-set replacement order, the
in-flight compare for each of the 32 request ids, and both trainers.

======================= ============== ==============
Mutants caught          before         after
======================= ============== ==============
all modules             18 of 30       29 of 30
control logic           12 of 20       20 of 20
======================= ============== ==============

No new check failed on the RTL. The survivor left changes a counter's
saturation at 255 to 247 within one 256-cycle epoch; one stream can be
answered only about 43 times an epoch, so no test reaches it. The twelve
runs take 2.5 s together in Verilator.

The same work found why Verilator and the four-state simulator diverged on
the workload: Verilator 5.046 drops a null comparison or-ed with one-bit
terms in the bench's drain loop, which then ended eight cycles early and
shifted the bench's own stimulus. No block register differed. The loop now
tests the handle through a function, and both simulators then agreed cycle
for cycle on the eleven runs of that time; test=streams was added later and
was compared only by its verdict, which passes in both.
