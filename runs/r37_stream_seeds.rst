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
channel has packets does not apply there. The cause in the cutter is not yet
found.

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
