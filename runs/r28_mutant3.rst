r28: a test for mutant 3
========================

Mutant 3 of sign-off's first draw holds ``ld_valid`` at 0 in the cutter's
``load_stall``, and it survived every run since r20 (run record r26). We gave
it a test at the ports. The RTL and the draw were not changed. The plan now
states the rule that the test checks, in sections Queues and Pipeline and
latency.

Cause
-----

A packet that comes back from the pool to a queue with no current packet
waits as a load for stage L1, which a direct take holds, or for S1, which a
pick holds. After two cycles of waiting with a pick in S1 and an enqueue
arriving, the cutter drops ``cut_ready`` for one cycle, so the filler makes
no pick and the load takes S1 in the next cycle. The mutant removes that
claim for loads (the rest of a sized packet keeps it), and a load then waits
until the first cycle without a direct take or without a pick. Neither
document bounded that wait, so no check could tell the two apart.

The port-level streams of r26 did not keep both stages full. Every direct
take frees the slot that it was written to, and every dequeue frees one, so
while the backlog channels fetch from the pool the free-slot FIFO fills at
the dequeue rate and spills to the list. Each spill holds one descriptor in
E3, and the stream had a hole about every seven edges (seen with a probe in
a scratch build: 8 refusals in 56 edges, all by the spill). Streams spread
over the queues of five channels also left the filler without a pick now and
then. Either hole ends the wait.

Rule and test
-------------

The plan now says that a load waits at most three cycles and has its first
cost worked out in the fourth, and it derives from that a latency of at most
27 edges, with six channels, for a descriptor that reaches the pool while its
queue's only packet waits for its pick, when that packet is picked before the
fetch returns: pool write at edge 5, fetch request by edge 8, the load in
the buffer at 14, S1 by 18, the cost in the filler at 20, and at most one
turn of each other channel before F1.

The new test ``load_wait`` meets the rule's conditions and keeps both stages
full. One 16,383-byte packet on profile 0 of each of channels 0 to 4 is cut
into 128-byte codewords, so the five channels pick in every cycle with no
pool read and no dequeue. Queue 80 (channel 5, profile 0) then gets a 64-byte
packet, 0 to 3 descriptors of a stream, a second packet and the rest of the
stream, 40 descriptors to empty queues (profiles 1 to 8 of channels 0 to 4)
on consecutive edges. All 40 are direct takes, and with no dequeue the
free-slot FIFO never spills. The test repeats this for the four offsets once
the stream's queues are empty again, and checks for each that the stream was
taken on consecutive edges, that the long packets outlasted it and that the
second packet of queue 80 left within 27 edges.

A probe bound to the cutter in a scratch build, not committed, saw in each of
the four rounds a load for queue 80 that waited three cycles and took S1
(4 loads, 4 claims). The ports cannot show that the fetch came back after
the first packet's pick, and a second packet that is fetched in time or taken
directly leaves after 9 edges. An offset of 4 or more gives that.

The test joins the latency run, ``+test=latency,load_wait``, because the
bench has twelve runs. A core reset parts the two, and the run grows from
6,264 to 8,094 edges.

Results
-------

Latency in edges of the second packet of queue 80, by the number of stream
descriptors between the two packets. The mutant is ``load_stall`` with
``ld_valid`` replaced by 0, in a copy of the RTL in the build folder:

==================  =====  =====  =====  =====  ================
RTL                 0      1      2      3      run
==================  =====  =====  =====  =====  ================
committed           22     26     25     24     BENCH PASS
mutant 3            52     51     50     49     BENCH FAIL
==================  =====  =====  =====  =====  ================

Both simulators give the same figures. Verilator stops at the first failure,
the simulator goes on and fails all four::

    BENCH FAIL: cycle 7405: load_wait: second packet of queue 80 behind 0 descriptors took 52 edges, above 27   (Verilator)
    BENCH FAIL: cycle 7387: load_wait: second packet of queue 80 behind 0 descriptors took 52 edges, above 27   (simulator)
    BENCH FAIL: 4 checks failed                                                                            (simulator)

In the mutant the load waited up to 33 cycles and took L1 each time, in the
first cycle without a direct take. A scratch sweep of the committed RTL, with
``CW_BYTES`` at 64 so that the long packets last longer, streams of 20, 40
and 60 descriptors and the start of each round moved by 0 to 9 edges, gave
21 to 25 edges in all 48 rounds that made a load. Offsets of 4 and 5 made no
load and gave 9 edges.

``make bench-cases`` has a case for the new check: with ``+seg_stall``
``seg_ready`` stays low for 30 edges behind the first pair, and the run must
fail the bound. It passes both of its cases in both simulators::

    PASS case build/bench/cases/test=load_wait,seg_stall.sim.log: BENCH FAIL: cycle 1141: load_wait: second packet of queue 80 behind 0 descriptors took 34 edges, above 27
    PASS case build/bench/cases/test=load_wait,seg_stall.verilator.log: BENCH FAIL: cycle 1141: load_wait: second packet of queue 80 behind 0 descriptors took 34 edges, above 27

``make bench THREADS=2`` passes the twelve runs in both simulators.
``signoff run signoff/dps_slice.toml --only design,bench -j 2`` passes 14 of
14 and 16 of 16 items, with ``rtl_simulation_s`` at 22.8 s against the 40 s of
design.json. ``--only coverage`` passes with 99.3% of lines and 98.9% of
branches. The machine was shared with two sign-off runs, and our own timing
of the twelve Verilator runs one after another gave 38.6 s, of which the new
test takes about 0.4 s.

Mutant check
------------

Sign-off's mutant check with this bench (run r29, on the reduced outline's
configuration, whose bench and draw are the base's) caught 30 of 30 in the
draw of all modules and 17 of 20 in the control draw; mutant 3 no longer
survives.

Found on the way
----------------

* The claim costs one decision, so with five busy channels a load behind
  three or more direct takes makes one cycle without a pick, against the
  interface specification's one decision per cycle. The probe counted 0
  claims in the rate run of sign-off's list and 1 in the random run, so the
  measured rates do not show it.
* The claim is also made when the enqueue of the third cycle is not a direct
  take, which gives the load L1 in that cycle anyway. That pick is withheld
  for nothing (r26 saw it too).
* The long packets last about five rounds of the test, so the four rounds
  have one to spare. The test fails when they run out, and a change of
  ``CW_BYTES`` or of the rounds must keep that margin.
* The bound is exact in the committed RTL: 26 of 27 edges at an offset of 1,
  where the fetch goes a cycle late because the first packet is in S1 on the
  edge after the pool write, and four other channels take their turns first.

Not run: the gate-level bench and the whole sign-off. The probe and the
mutated RTL were scratch copies in the build folder.
