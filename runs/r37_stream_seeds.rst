r37: the stream at other seeds
==============================

The stream load of r34 had been run with seed 1 only, a weakness listed since.
This run ran it at seeds 1 to 40 in Verilator, with the bench of commit
604dd22 (RTL of commit afd82cd), built outside the repository with the
options of ``make bench``:
``+test=rate_queues +feed=stream +queues=N +sizes=S +seed=K``, 2,000 edges.
The seed drives the framer's grant delays (0 to 3 edges) among other draws.

Results
-------

Decisions per edge, Verilator; seeds not named give 1.0000:

=====================  =======  =============================================
busy queues a channel  sizes    seeds below 1.0000 (of 1 to 40)
=====================  =======  =============================================
1                      64       28 and 39: 0.8000
2                      64       3, 15, 28, 39: 0.8000; 14: 0.9980;
                                12, 29: 0.9995
4                      64       3, 15, 28, 39: 0.8000
16                     64       3, 15, 28, 39: 0.8000
2                      mixed    none
=====================  =======  =============================================

In every failing run all five channels have an open symbol and a packet not
yet sent on each of the 2,000 edges, and every busy queue holds a packet, so
the interface specification's condition for one decision per cycle holds on
every edge. These runs miss the requirement.

The four-state simulator draws its own random numbers. There the bench's
``+seed=`` has no effect: seeds 1 to 19, 28 and 39 over two busy queues gave
the same run, 3,178 cycles and 1.0000 decisions per edge, with the
simulator's own seed at 1 as ``make bench`` sets it. With the simulator's
seed at 2 (``+seed=3`` left as it was) the four-state run misses in the same
way, ``BENCH FAIL: cycle 3914: decision rate 0.8000 below one per cycle with
a stream over 2 busy queues on each of five channels, 64-byte packets``; at
the simulator's seeds 3 and 28 it gives 1.0000. So the miss is seen in both
simulators, and every four-state run of ``make bench`` draws the same
numbers whatever ``+seed=`` it names.

What the trace shows
--------------------

``+trace`` at seed 3 (two busy queues) and seed 28 (one busy queue) shows the
same pattern. After the first grants, channels 3 and 4 fall behind the
stream and build a backlog; their packets then fill codewords of several
segments of one queue (``open`` on the first only), while channels 0 to 2
get one packet at a time, each a codeword of its own that closes short. In
each ten edges channels 0, 1, 2, 3, 4, 0, 1, 2 take a segment and the last
two edges send nothing: a channel that continues a codeword takes a
segment every ten edges instead of every fifth, so its backlog never drains
and the rate settles at 0.8000. When every channel holds a backlog (the
rate loads of sign-off's bench), another channel fills those edges, which is
why those loads give 1.0000.

At seed 28 each backlogged channel has a single busy queue, so the rule of
r31 that holds a queue's second next packet back while another queue of the
channel has packets does not apply there.

Cause
-----

The backlogged channel's next segment is ready in time: after channel 3's
pick at edge 2182 (seed 3, two busy queues) its queue is eligible again at
2186. The lost edges come from two rules.

* The filler registers each channel's wish a cycle ahead (``want_r``). A
  channel staged ahead of the round robin for its first packet is left out
  of the next choice only while it is in the loop (``spent``, r34), so on
  the following edge its stale wish is still taken. At 2186 the round robin
  wraps past channels 3 and 4 to channel 1, which has nothing, and at 2187
  the same happens with channel 2. Two edges in ten are lost.
* With the filler rule alone the rate got worse at 24 of 40 seeds: the
  cutter withholds a pick for a load that has waited two cycles whenever an
  enqueue arrives, and when that enqueue goes to a queue that already holds
  packets, L1 takes the load in the same cycle anyway, so the pick is lost.

A change of both was tried on a side branch: the filler also leaves out,
for one more choice, a channel staged ahead whose turn had at most one
candidate queue, and the cutter withholds the pick at a load's second cycle
only when the queue manager's E4 stage shows the next enqueue as a direct
take (new ports from the queue manager), at the third cycle for any enqueue
as before. It gave 1.0000 at seeds 1 to 40 over 1, 2, 4 and 16 busy queues
with 64-byte and mixed packets in Verilator, and at the four-state
simulator's seeds 1 to 10; every run of design.json passed in both
simulators, sign-off's bench, coverage and mutant checks passed, with 29 of 30
caught in the draw of all modules (survivor 30, an inverted
``idle_more`` of the cutter) and 16 of 20 in the control draw (survivors
92, 100, 103 and 109); the draws differ from the release's because the
changed files have other lines. Those survivors have no test yet. Synthesis
estimated the clock met by 19 ps with 79,260 cells. A review of that change
found two faults, so it was not merged:

* The E4 guess misses a queue that empties on the same edge, and a load
  then waits four cycles for S1 (seed 11 of a mixed load test, edges 1934
  to 1938), where the plan bounds the wait at three and the packet latency
  behind it at 27 edges.
* The filler's one-candidate test reads the loop's eligibility, which does
  not yet show a cost written in the same cycle, so a single busy channel
  whose second queue has just become eligible loses one turn (10 edges
  instead of 9 for its second descriptor on a quiet slice).

The review also found that a descriptor taken one edge behind another of its
channel can exceed 11 edges on both the release and the changed RTL, and
that the interface specification does not say whether a packet still in
the enqueue pipeline counts as one that its channel's queue holds.

Listed
------

The miss is listed with its figures in ``signoff/pending`` (row
``rate_stream``), and ``make bench-misses`` runs
``+test=rate_queues +feed=stream +queues=2 +sizes=64 +seed=3`` and the same
over 16 busy queues; both fail at 0.8000::

    BENCH FAIL: cycle 3916: decision rate 0.8000 below one per cycle with a stream over 2 busy queues on each of five channels, 64-byte packets
    BENCH FAIL: cycle 3918: decision rate 0.8000 below one per cycle with a stream over 16 busy queues on each of five channels, 64-byte packets

The RTL was not changed: the release run of r38 was already running, and a
fix in the cutter needs its own review, bench runs, mutants, both layouts
and both whole sign-offs.
