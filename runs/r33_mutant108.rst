r33: a test for mutant 108 of the control draw
==============================================

Sign-off's last mutant check on the current RTL left one new survivor in the
control draw, mutant 108. It forces the term ``group_empty == '0`` of
``spill_go`` in the queue manager to 0, so a full spill set is written to the
free list only while the FIFO holds two slots. We gave it a test at the ports.
The RTL and the draw were not changed. The plan now states the rule that the
test checks, in section Free list and credits.

Cause
-----

Freed slots pass from the FIFO into a spill set of five. A full set that finds
no empty group register is written to the list in the first cycle without an
enqueue write or a splice copy, provided both group registers hold slots or
the FIFO holds two. Without the first condition, a set that fills while the
slice is quiet waits with the FIFO at one slot, because the FIFO only passes
slots on from two. The set's slots can still be allocated and no slot is lost
or duplicated. The mutant writes a set only where the original would too, so
E4 never runs dry. What it costs is room, because the waiting set takes the
five places that the original keeps free for the next spill.

The cost shows when a stream is taken on every edge while another channel
fetches from the pool. E5 then writes on every edge, no set can leave, and every
fetch adds one slot to the FIFO. At twelve, with E4 busy, E3 holds one
descriptor to free the write port. From a quiet slice the original holds at
most one slot in the FIFO and four in the set, so the stream is held only after
twelve fetches. The mutant can start with a full set and is held after eleven.

No run of the bench met this. A probe bound to the queue manager in a scratch
build, not committed, found the original's term deciding in 1,083 cycles over
the twelve runs, and E3 was never held for a spill in any of them. The runs
either had E5 free often enough that the FIFO reached two behind the set, or
freed no more slots than they allocated. Before the allocation order changed
the mutant cost an edge elsewhere. With the RTL and bench of cffb257 and the
mutant applied in a scratch copy, the workload's burst from the free list ran
at 0.9992 descriptors per edge and failed its bound of one. Since allocation
drains the emptier group register first, the burst runs at 1.0000 with the
mutant as well.

Test
----

The new test ``spill_wait`` joins the latency run,
``+test=latency,load_wait,spill_wait``. Channel 5 gets a backlog of 112
64-byte packets with no capacity. In each of six rounds a stream of 60
descriptors to empty queues of channels 0 to 4 is offered on every edge, and
six edges after its first take channel 5 gets 950 units of capacity, which
fetch 9 to 11 packets. Every stream descriptor is a direct take and frees as
many slots as it allocates. The test counts the fetches as the credits of the
round less the descriptors taken, once the stream's queues and channel 5 are
quiet again. A round with more than eleven fetches fails the load, and a round
with eleven or fewer must take the stream on consecutive edges. The rounds leave
the spill set at a different count each time, because each frees about eleven
slots. The latency run grows from 8,094 to 10,471 edges.

``make bench-cases`` has a case for the bound on the fetches. With
``+spill_units=1200`` round 0 fetches 13 packets, and the run must fail. It
passes in both simulators::

    PASS case build/bench/cases/test=spill_wait,spill_units=1200.sim.log: BENCH FAIL: cycle 1290: spill_wait: round 0 fetched 13 packets from the pool, above 11
    PASS case build/bench/cases/test=spill_wait,spill_units=1200.verilator.log: BENCH FAIL: cycle 1290: spill_wait: round 0 fetched 13 packets from the pool, above 11

Results
-------

The mutant was applied to a copy of the RTL in the build folder. The spill
counts at the start of each round come from the probe. The other figures are
the bench's own and are the same in both simulators.

=====  =======  ===============  ===============  ===============  ===============
round  fetches  set at start,    set at start,    refused,         refused,
                committed        mutant           committed        mutant
=====  =======  ===============  ===============  ===============  ===============
0      11       0                0                0                0
1      11       3                3                0                0
2      11       1                1                0                0
3      9        4                4                0                0
4      11       0                5                0                2
5      10       3                \-               0                \-
=====  =======  ===============  ===============  ===============  ===============

In round 4 the mutant's FIFO reached 13 slots, against 7 for the committed RTL.
Verilator stops at the first failure, and the simulator runs on and passes
round 5::

    BENCH FAIL: cycle 10093: spill_wait: round 4 refused 2 descriptors with 11 slots fetched   (Verilator)
    BENCH FAIL: cycle 10086: spill_wait: round 4 refused 2 descriptors with 11 slots fetched   (simulator)
    BENCH FAIL: 1 checks failed                                                               (simulator)

On the committed RTL, ``make bench THREADS=4`` passes all twelve runs in the
four-state simulator and in Verilator, and ``make bench-cases THREADS=4``
passes its six cases. The ``load_wait`` latencies stay at 22, 26, 25 and 24
edges.

``signoff run signoff/dps_slice.toml --only bench,coverage --out build/so_bench -j 4``
(commit 58a38b8)::

    PASS  bench        16 of 16 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 59 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=19655 bench_first_segment_latency=10

``rtl_simulation_s`` is 16.4 s against the 40 s of design.json (16.5 s in
r31), with 99.3% of lines and 98.9% of branches covered. In Verilator alone
the latency run takes 1.34 s, against 1.25 s without the new test.

Found on the way
----------------

* The interface specification, section Credits, lists the reasons for
  ``desc_ready`` to fall, and a hold for a waiting spill set is not among them.
  The committed RTL makes such holds. A scratch load with 13 to 19 fetches
  beside the stream held E3 twice, and r28 saw a stream refused at the port
  about every seven edges. A slice with free slots can therefore refuse a
  descriptor. The plan now names the hold, and the interface specification
  does not.
* The margins are exact. In rounds 1 to 5 the committed RTL's FIFO peaked at
  one plus the fetches less the places left in the set (round 3 started with
  four in the set, made nine fetches and peaked at nine). A round that starts
  with four and makes eleven fetches would stop one short of the hold, and
  four of the six rounds make exactly eleven fetches. A change of the fetch
  timing can fail the load's bound, which then shows as a failure.
* Only round 4 meets the mutant's full set with eleven fetches. A change that
  moves the spill counts between rounds can leave the mutant uncaught while the
  test still passes.

Not run: sign-off's mutant check, the gate-level bench, layout and the whole
sign-off. The probe and the mutated RTL were scratch copies in the build
folder.
