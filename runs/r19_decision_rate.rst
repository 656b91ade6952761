r19: decision rate at every queue load
======================================

The interface specification (section Scheduling) now states one decision per
cycle whenever at least five channels have an open symbol and backlog, for any
spread of that backlog over the profiles of those channels and for
single-segment as well as mixed packets. The bench measured one busy queue a
channel only. We gave it the other loads, measured them on the RTL before and
after the cutter's prefetch change, and moved the loads that now pass into
sign-off's runs.

Loads
-----

``+test=rate_queues`` keeps the name of the two-queue run and takes the load
from plusargs:

=====================  =====================================================
plusarg                load
=====================  =====================================================
``+queues=N``          N busy queues on each of channels 0 to 4, 1 to 16, or
                       a list that runs each in turn (default 2)
``+sizes=S``           ``64`` (default), ``mixed`` (64 to 1,518 bytes,
                       uniform) or ``both``
``+parked=K``          K queues of channel 5 hold eight packets each and get
                       no capacity
``+loads=L``           a list instead of the three above: busy queues a
                       channel, then ``m`` for mixed packets and ``p`` for one
                       parked queue (``2,16,3m,1p``)
``+ready=P``           seg_ready high on P percent of the edges (default
                       100); below 100 the rate is shown and not judged, and
                       an ``r`` after a load of ``+loads=`` sets 50
``+window=E``          measured edges (default 2000)
``+reset``             a core reset ends each load instead of a drain
=====================  =====================================================

Each load first puts at least eight packets on every busy queue (400 over all
of them where that is more) with no capacity. Capacity then opens on the five
channels, and one descriptor is offered every cycle, always for the busy queue
with the least backlog. After 400 segments the window starts. In every edge of
the window every busy queue must hold a packet and every busy channel an open
symbol, or the run fails as not saturating. ``CW_BYTES`` is 256, so a 64-byte
packet is one segment and the model's codeword checks see every rule 1 pick.

Offering one descriptor per cycle is the heavier load. In a probe at commit
0fe6c43 with the backlog held at a target instead, four busy queues a channel
gave 0.6045 on the RTL before the change where the offered stream gave 0.2440,
and two with mixed packets 0.9990 against 0.8920.

The workload (``+test=workload``) now runs 16 busy queues on each of the five
channels in its steady, backlog and drain phases, as a stream that visits the
queues in turn (first profiles 3, 7, 0, 12 and 9, as before), and ends with a
window of mixed packets. ``FIGURE decision_rate`` is the least of the steady,
drain and mixed windows, and ``FIGURE enqueue_rate`` the lesser of the steady
window and the burst from the free list, both at one offered descriptor per
cycle. ``+queues=1 +sizes=64`` gives the workload of r09.

A first version of the workload's steady phase used the rate loads' feed, and
the mutant check (``mut_1``) then lost mutant 3 of the draw (a load request
that is never given stage S1), which the old stream catches at 0.9975
decisions per edge. The stream and profiles of before were restored, and the
run catches it again.

Before and after
----------------

Decisions per edge over the 2000-edge window, one load a run, in Verilator.
Before is the RTL of commit ba8163c with the bench of commit 31f501c; after is
commit 31f501c, whose RTL is that of commit 4dc2041 of the prefetch change.
Later bench commits change no load of this table.

==========================  ========  ========  ========  ========
busy queues a channel       64-byte             mixed
--------------------------  ------------------  ------------------
\                           before    after     before    after
==========================  ========  ========  ========  ========
1                           1.0000    1.0000    0.9995    1.0000
2                           0.6215    1.0000    0.8835    1.0000
3                           0.4450    1.0000    0.7890    1.0000
4                           0.2510    1.0000    0.9895    1.0000
16                          0.4890    1.0000    0.7845    0.8960
1, one parked queue         0.8460    1.0000    \-        1.0000
4, one parked queue         \-        1.0000    \-        0.9995
==========================  ========  ========  ========  ========

The workload at 16 busy queues a channel:

=========================  ========  ========
window                     before    after
=========================  ========  ========
steady, decisions          0.0000    1.0000
steady, enqueues           1.0000    1.0000
drain of the full pool     0.5240    1.0000
burst, enqueues            1.0000    0.9885
mixed packets, decisions   0.7840    0.9155
=========================  ========  ========

Before the change, a queue's next packet waited for its pool fetch whenever
another queue of its channel held the prefetch entries (r09), so the rate fell
as soon as a channel had a second busy queue. One queue of the sixth channel
holding packets without capacity took the one-queue load of the old
specification to 0.8460; we did not trace why, and two such queues of two
packets each left it at one. In the workload's steady window no segment left
at all while enqueues arrived every cycle, and the slice went on once the
stream stopped. The prefetch change (hot queues, 24 entries, loads in L1
beside ordinary enqueues) brings every 64-byte load and the mixed loads up to
four busy queues to one. With mixed packets the rate falls again beyond four
busy queues: a probe gave 0.9930 with eight and 0.9710 with twelve (64-byte
packets give 1.0000 with eight).

Three loads still fail and stay listed misses in
``tests/cases/bench_misses.txt``::

    BENCH FAIL: cycle 19652: enqueue rate 0.9885 below one per cycle
    BENCH FAIL: cycle 15201: decision rate 0.8960 below one per cycle with 16 busy queues on each of five channels, mixed packets
    BENCH FAIL: cycle 12868: decision rate 0.9995 below one per cycle with 4 busy queues on each of five channels, mixed packets, 1 parked

The first is the workload at 16 busy queues, whose burst from the free list
takes 1,200 descriptors in 1,214 edges; the RTL before the change takes them
at one per edge at every queue count, and after it the burst gives 0.9975 with
two busy queues a channel and 1.0000 with one. Its mixed window also fails
(0.9155).

Sign-off
--------

Sign-off has twelve runs at most, so the passing loads share the register
test's run, which a core reset parts from them:
``+test=regs,rate_queues +loads=2,3,4,16,1p,16p,16r,1m,2m,3m,4m,3mp +reset``.
The load ``16r`` has seg_ready on half the edges and is there for its
integrity checks, which catch mutant 100 of the new draw (run record r20).
The workload stays at ``+queues=1 +sizes=64`` until the heavy workload passes.

The twelve runs take 35.4 s in Verilator in ``make bench`` on commit 93f5fd7
(the rate run 11.5 s, random 7.5 s, workload 3.7 s), against the 40 s of
design.json.

``signoff run signoff/dps_slice.toml --only lock,design,bench,coverage``
(``so_2``, commit 93f5fd7)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 82 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=15535 bench_first_segment_latency=10

``make bench`` passes the twelve runs in the four-state simulator and in
Verilator on commit 93f5fd7, and ``make bench-misses`` fails exactly the three
listed loads (commit 31f501c).

Not run: gate-level simulation of the new runs, and the layout checks. The
first-segment latency run is unchanged and gives 10. The figures of the
sign-off workload (``bench_decision_rate=1``) are those of one busy queue a
channel, not of the heaviest load.
