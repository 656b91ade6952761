r31: one decision per cycle at sixteen busy queues
==================================================

Three bench loads stayed below the interface specification's rate (section
Scheduling) after r19 and were listed misses: ``rate_queues`` with 16 busy
queues a channel and mixed packets (0.8960 decisions per edge), with 4 and a
parked queue (0.9995), and the workload at 16 busy queues (burst enqueue
rate 0.9885, mixed window 0.9155). We traced them in scratch builds with
probes bound to the cutter, filler and queue manager, changed three units,
and moved the loads into the bench. All figures are from Verilator unless
a line says otherwise.

Cause
-----

At 16 busy queues with mixed packets the prefetch buffer was full on 940 of
the 2,000 edges of the window, and on average 18.6 of its 24 entries held next
packets of queues outside the hot set. A sample of such entries showed
them behind a current packet longer than a codeword. A hot queue whose
next segment ends its packet asked for a second next packet while the first
was still on its way. In most cases the first then turned out longer than a
codeword, closed the codeword and took the queue out of the hot set, and the
second stayed in the buffer until its channel came back to that profile,
fifteen codewords later. Queues that were about to be picked then found no
free entry. Of the 209 lost edges, 159 went to a channel whose open codeword's
queue had its current packet but no next one fetched yet, and 50 to cycles in
which no channel was ready. Of the 441 fetches in the window, 368 were for
queues that had already run out of packets. The parked load lost its one
edge the same way, with one to four free entries: an opener's fetch went late,
the turns of the five channels came out of step, and the round robin chose a
channel whose open queue it had just picked::

    P 2866 pk0 lv1 ch0 live1 go1 cr1 ls0 hold0 ncp1 cwo1 cwp1 r1e0 r1f1 szb0 want1a buf f1 w2 n19 c2 nh6 deq0

The burst after the workload's drain (no capacity, 1,200 descriptors from
the free list) lost 14 edges in four gaps of three or four edges, about 20
edges apart. Allocation always took from group register 0 while it held
slots. Register 1 kept a single slot, so it was never empty and never
refilled, and when register 0 ran dry that one slot had to cover the five
cycles of the refill::

    B 13335 ... avail6 e4v1 fifo0 g5/1 sp0 refb0 refw0 deqreq0
    B 13341 adv0 ... avail1 e4v1 fifo0 g0/1 sp0 refb0 refw1 deqreq0
    B 13342 adv0 ... avail0 e4v0 fifo0 g0/0 sp0 refb1 refw0 deqreq0

With the first two fixed, the workload's mixed window still lost one edge. At
a credit reload the profile that opened next (profile 0 of three channels at
once) had not been marked hot. The second opener came from the queues with
credit only, and the first opener was the last of them, so the queue's fetch
started at its opening and came late.

Fix
---

* Cutter (``idle_more`` in ``g_deq_cand`` and the new ``chan_alone``): a
  second next packet is asked for only when the first is in the buffer and
  is known to fit a codeword, or when no other queue of the channel holds
  packets. In that case the queue opens the next codeword as well, and
  without the second packet the rate with one busy queue fell to 0.8570
  (64-byte) and 0.9605 (mixed) in a first version of the rule.
* Queue manager (``group_pick``): allocation takes from the group register
  with fewer slots, so the other stays full while the emptied one is
  refilled.
* Filler (``after_first`` in ``g_hot``): when the first opener is the last
  queue of its channel with credit, the second opener is taken from every
  queue with a packet, counting on from the profile after the first.

The change is a few lines in each unit, and no flop is added. The scheduling
rules at the ports do not change, so the reference model does not either.
The enqueue pipeline of the Murphi model takes any free slot, so the group
register order is outside it, and ``make model`` was not run. After the fix the
16-queue mixed window makes 496 fetches (425 first packets of hot queues,
71 second ones, none for a queue with no packet). No edge finds the buffer
full, and on average 1.9 entries hold packets of queues outside the hot set.

Before and after
----------------

Decisions per edge over the 2,000-edge window of ``+test=rate_queues
+queues=N +sizes=S`` (the parked load adds ``+parked=1``), one load a run.
Before is commit cffb257, after is commit 004a4d6. The bench files did not
change.

==========================  ========  ========  ========  ========
busy queues a channel       64-byte             mixed
--------------------------  ------------------  ------------------
\                           before    after     before    after
==========================  ========  ========  ========  ========
1                           1.0000    1.0000    1.0000    1.0000
2                           1.0000    1.0000    1.0000    1.0000
3                           1.0000    1.0000    1.0000    1.0000
4                           1.0000    1.0000    1.0000    1.0000
8                           1.0000    1.0000    0.9930    1.0000
12                          1.0000    1.0000    0.9710    1.0000
16                          1.0000    1.0000    0.8960    1.0000
4, one parked queue         \-        \-        0.9995    1.0000
==========================  ========  ========  ========  ========

The workload at 16 busy queues a channel (``+test=workload``):

=========================  ========  ========
window                     before    after
=========================  ========  ========
steady, decisions          1.0000    1.0000
steady, enqueues           1.0000    1.0000
drain of the full pool     1.0000    1.0000
burst, enqueues            0.9885    1.0000
mixed packets, decisions   0.9155    1.0000
=========================  ========  ========

Each fix taken alone on top of the ones before it gave:

========================  ===============  ==========  =================
commit                    16 busy, mixed   4, parked   workload (burst,
                                                       mixed window)
========================  ===============  ==========  =================
f21afed, cutter           1.0000           1.0000      0.9885, 0.9995
cae2daf, queue manager    1.0000           1.0000      1.0000, 0.9995
004a4d6, filler           1.0000           1.0000      1.0000, 1.0000
========================  ===============  ==========  =================

On the final RTL eight more seeds of the 16-queue mixed load (2 to 9), a
window of 8,000 edges, 5 to 15 busy queues with mixed packets, 8, 12 and 16
with a parked queue, and the workload at 1, 2, 3, 4, 8, 12 and 16 busy
queues all gave 1.0000.

Bench and sign-off
------------------

The workload run of the bench now runs the heaviest load,
``+test=workload +queues=16 +sizes=both``. The rate run takes the two other
loads as ``16m`` and ``4mp``
(``+test=regs,rate_queues +loads=2,3,4,16,1p,16p,16r,1m,2m,3m,4m,3mp,16m,4mp
+reset``). The list of misses is empty, and the two items of the pending
list for these loads are gone. ``make bench THREADS=4`` passes all twelve
runs in the four-state simulator and in Verilator. ``make bench-cases`` passes
its four cases, the ``load_wait`` bound among them. The first-segment latency
stays at 10 edges. The ``load_wait`` latencies stay at 22, 26, 25 and 24
edges, as in r28.

``signoff run signoff/dps_slice.toml --only bench,coverage --out build/so_bench -j 4``
(commit e0921b2)::

    PASS  bench        16 of 16 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 62 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=19655 bench_first_segment_latency=10

``rtl_simulation_s`` is 16.5 s against the 40 s of design.json, with 99.3% of
lines and 98.9% of branches covered.

The mutant tests of r26 and r28 were checked with probes, not with sign-off's
mutant check. The prefetch test gives the same credit counts as before (28 and
17), and ``load_wait`` the same latencies. A probe bound to the pool still
sees the two buffered writes of ``pool_pairs`` leave on one edge with the
younger from entry 0, once in the capacity run (edge 7812, against 7762
before).

Synthesis
---------

``make synth THREADS=4`` on commit 004a4d6 gives 78,111 cells, 18,984 of them
flops, and 11,691 um2 of standard cells, against 77,564 cells and 11,641 um2
for the same RTL without the fix (run r22). Synthesis estimates that the
clock is met with 13 ps to spare, on the path from E5's queue number to the
sizer::

    Note: [FLOW-040] 78111 cells, 18984 of them registers, area 30263.3; the clock of 1111 ps is met with 13 ps to spare

=========================  ==================  ==================
unit                       r22 (cells / um2)   r31 (cells / um2)
=========================  ==================  ==================
``u_cutter``               29,434 / 4,494.2    29,532 / 4,514.9
``u_filler``               19,569 / 2,973.5    20,172 / 3,021.0
``u_queue_mgr``            7,740 / 1,553.9     7,788 / 1,557.6
``u_pool``                 5,468 / 11,991.8    5,391 / 11,984.9
others                     15,353 / 9,199.2    15,228 / 9,184.8
=========================  ==================  ==================

Unit areas include the macros. The pool and the other units did not change
and still moved by 202 cells and 21 um2, so only the three changed units
(749 cells, 72 um2 more) can be laid to the fix. Most of it is the filler's
second opener. The r22 figures come from an earlier synthesis run, and no
synthesis of cffb257 was made in this run.

Not run and still open
----------------------

* Layout, equivalence, gate-level simulation and the whole sign-off were not
  run on the new RTL. Sign-off's frozen and rtl checks will see the changed
  netlist, and utilization rises a little above the 48.4% of r22.
* Sign-off's mutant check was not run. The three probes above stand in for
  it.
* ``make model`` was not run (no change to the modelled pipeline).
* The claim of S1 for a waiting load still costs one decision behind three
  or more direct takes with five busy channels (r28). No rate load of the
  bench shows it.
* A queue that has run out of packets asks for one even while a packet for
  it is on its way (``need_fetch`` does not look at entries in flight).
  Before the fix 91 of the 441 fetches in the 16-queue mixed window were of
  this kind. After it there are none in that window, and nothing was changed.
* The stream of r26 that gave 0.74 decisions per edge was not run again.
