r34: decision rate under a stream
=================================

The rate loads of r19 and r31 fill every busy queue before capacity opens and
then feed the emptiest queue, and they give one decision per edge at 1 to 16
busy queues a channel. The stream of r26 was left as an open finding. It
offers one 64-byte descriptor an edge to the queues of channels 0 to 4 in
turn and made 591 decisions in 800 edges on an older RTL. We made it a bench
load, ran it on the current RTL and traced the lost edges with probes in a
scratch copy of the testbench. All figures are from Verilator. The four-state
simulator gives the same rates and counts for every load of the table, except
for the held edges of the mixed load at 16 busy queues (2,000 against 1,965).

Load
----

``+test=rate_queues +feed=stream`` takes ``+queues=N``, ``+sizes=S`` and
``+window=E`` as the other rate loads do. No backlog is built ahead. The
stream starts with capacity on channels 0 to 4, and the feeder opens a symbol
on every one of them with work. Descriptor k goes to channel k mod 5, profile
k/5 mod N, and one is offered on every edge. The window starts 200 edges
after the stream.

On every edge of the window the load counts the channels with an open symbol
and a packet not yet sent, which is the condition of the interface
specification (section Scheduling). The rate is judged only when all five
channels meet it on every edge. Otherwise the run shows the rate and says that
it is not judged. The edges on which every busy queue holds a packet, the
rule of the other rate loads, are counted and shown but not required. Both
counts take a packet from the edge on which the port takes it. With capacity
withheld from channel 4 in a scratch copy, the run showed::

    rate: five channels with an open symbol and a packet not yet sent on 0 of 2000 edges, with a queued packet on 0, every busy queue holding a packet on 0
    rate: fewer than five channels with an open symbol and backlog on 2000 edges, so the rate is not judged

Results
-------

``+test=rate_queues +feed=stream +queues=N +sizes=S``, 2,000 edges, seed 1
(commit dd4b8a3):

=====================  =======  ===========  ===============  ===============
busy queues a channel  sizes    decisions    five channels    every busy
                                per edge     ready (edges)    queue held
=====================  =======  ===========  ===============  ===============
1                      64       0.7335       2000             2000
2                      64       0.5500       2000             2000
4                      64       0.5500       2000             0
8                      64       0.5500       2000             0
16                     64       0.5500       2000             0
1 to 16                mixed    1.0000       2000             1965 to 2000
=====================  =======  ===========  ===============  ===============

The window of r26, 800 edges from edge 200, gives 0.5500 at 16 busy queues as
well. Every 64-byte load meets the specification's condition on every edge of
its window. At one and two busy queues it meets the rate loads' rule too. The
enqueue rate is 1.0000 in every load. Mixed packets give one decision per edge
at every count, because their segments outnumber the descriptors and the
queues keep a backlog.

Cause
-----

The probes were bound to the filler, the cutter and the queue manager. At 16
busy queues the 900 lost edges of the window are all turns in which the staged
channel had no candidate, 500 on channel 0 and 400 on channel 3. Each lost
turn went to the channel staged on the edge before, and 800 of them follow a
choice ahead of the round robin. The cutter is not the limit. No dequeue waited
for a buffer entry, the prefetch buffer kept 6.3 free entries on average, and
the pool read only for the cutter's 312 dequeues.

Channels 0 and 3 run empty between packets. Each descriptor for them is a
direct take and its first packet after idle, so the filler serves the channel
ahead of the round robin. The flag and the wish to be served are registered a
cycle ahead and do not see that cycle's pick, so the channel is staged again on
the next edge. Its only packet was just picked and no queue is eligible, so
the turn is skipped::

    F 1456 lv1 lch3 go1 picked1 cwo0 cwp11 r1e0 cand1000 want11110 urgent01000 urgent_want01000 next3
    F 1457 lv1 lch3 go1 picked0 cwo0 cwp12 r1e0 cand0000 want11111 urgent00001 urgent_want00001 next0
    F 1458 lv1 lch0 go1 picked1 cwo0 cwp12 r1e0 cand2000 want10111 urgent00001 urgent_want00001 next0
    F 1459 lv1 lch0 go1 picked0 cwo0 cwp13 r1e0 cand0000 want10111 urgent00000 urgent_want00000 next1
    F 1460 lv1 lch1 go1 picked1 cwo0 cwp12 r1e1 cande000 want11110 urgent01000 urgent_want01000 next3

Channels 0 and 3 take a first packet every five edges each and used 1,700 of
the 2,000 edges, 800 for picks and 900 for skipped turns. Channels 1, 2 and 4
had an eligible queue on all 2,000 edges and got 100 picks each from the 300
edges left. Their backlog grows, so they never take a first packet again and
the pattern holds. At one busy queue only channel 0 runs empty. All 533 lost
edges are its repeated turns, 400 of them after a choice ahead of the round
robin.

The RTL names this cost ("at most a skipped turn") beside the channel choice.
The rate loads never meet it, because every busy queue is filled before
capacity opens and no channel runs empty in the window. The specification's
condition counts a packet from its take, not from the edge its cost is known,
so channels 0 and 3 have backlog on every edge while their queues are eligible
on 400 of them. We read the condition as the specification writes it.

Decision
--------

The 64-byte stream meets the specification's condition on every edge and gives
0.5500 and 0.7335 decisions per edge, so it is a requirement miss. Both loads
are in the bench's list of misses, ``+test=rate_queues +feed=stream
+queues=16 +sizes=64`` (the stream of r26) and the same at one busy queue,
which also meets the rate loads' rule. The pending list has a row for them.
The RTL was not changed, and the stream is not in design.json's runs, because
sign-off's bench must pass. ``make bench-misses`` fails both::

    FAIL build/bench/misses/test=rate_queues,feed=stream,queues=16,sizes=64.verilator.log
    BENCH FAIL: cycle 4602: decision rate 0.5500 below one per cycle with a stream over 16 busy queues on each of five channels, 64-byte packets
    FAIL build/bench/misses/test=rate_queues,feed=stream,queues=1,sizes=64.verilator.log
    BENCH FAIL: cycle 3736: decision rate 0.7335 below one per cycle with a stream over 1 busy queue on each of five channels, 64-byte packets

Bench and sign-off
------------------

The rate loads without ``+feed`` run as before. ``make bench THREADS=4``
passes all twelve runs in the four-state simulator and in Verilator, and
``make bench-cases THREADS=4`` passes its six cases.

``signoff run signoff/dps_slice.toml --only bench,coverage --out build/so_bench -j 4``
(commit ed10b03)::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 63 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=19655 bench_first_segment_latency=10

``rtl_simulation_s`` is 18.0 s against the 40 s of design.json (16.4 s in
r33) on a machine shared with a long sign-off run, with 99.3% of lines and
98.9% of branches covered, as in r33. The stream is not among sign-off's
runs.

Not run and still open
----------------------

* The stream was run with seed 1 and ``CW_BYTES`` at 256 only. r26 also ran
  it at 1,800.
* The mixed stream passes and was not added to design.json's runs.
* No fix was tried. Keeping a channel just served for its first packet out of
  the next edge's choice would remove the skipped turns. The choice is
  registered a cycle ahead to keep it off the filler's one-cycle loop, so
  seeing that cycle's pick there may cost timing.
* Layout, synthesis, sign-off's mutant check and the whole sign-off were not
  run.

Fix
---

The filler now keeps a one-hot register (``rushed``) of the channel that the
choice staged ahead of the round robin. On the next edge, while that channel
is in the loop and its turn goes ahead (``go``), its bit is cleared from both
``want`` and ``urgent`` before the channel choice. A channel staged by the
round robin is not masked, because ``rr_ptr`` has already moved past it. A
held turn keeps the channel's priority as before. The mask adds one AND-OR
gate on each of the eight ``want`` and ``urgent`` bits, fed by a flop and by
``go``, ahead of the round-robin pick. ``go`` comes from the loop's input
flops and ``cut_ready`` in a few gates, and nothing from the pick of the
queues (fit, credits, winner) reaches the choice. The eligible flags and the
cost staging are unchanged, and the reference model has no rule for the order
of channels, so the testbench was not changed for the fix.

``+loads=`` now takes the suffix ``s`` for a stream load, which lets the rate
run of design.json take ``1s`` and ``16s`` without a thirteenth run. The old
filler fails that run at the first stream load::

    BENCH FAIL: cycle 60867: decision rate 0.7335 below one per cycle with a stream over 1 busy queue on each of five channels, 64-byte packets

All figures are from Verilator, seed 1, 2,000-edge windows, before (commit
838f2a2) and after the fix. ``+test=rate_queues +feed=stream +queues=N
+sizes=S`` for the stream, ``+test=rate_queues +queues=N +sizes=both`` for the
rate loads, ``+test=workload +queues=16 +sizes=both`` and
``+test=latency,load_wait,spill_wait``:

=========================================  =========  =========
load                                       before     after
=========================================  =========  =========
stream, 64-byte, 1 busy queue              0.7335     1.0000
stream, 64-byte, 2 busy queues             0.5500     1.0000
stream, 64-byte, 4 busy queues             0.5500     1.0000
stream, 64-byte, 16 busy queues            0.5500     1.0000
stream, mixed, 1, 2, 4 and 16              1.0000     1.0000
rate loads, 1, 2, 3, 4, 8 and 16, both     1.0000     1.0000
rate run of design.json, 14 loads          1.0000     1.0000
workload, steady, drain and burst          1.0000     1.0000
first-segment latency, worst (edges)       10         9
load_wait, worst (edges, bound 27)         26         25
spill_wait, most slots fetched a round     11         11
=========================================  =========  =========

Every enqueue rate stays at 1.0000. The stream over 16 busy queues still
holds a packet in every busy queue on 0 of its 2,000 edges, as before, since
that count is shown and not judged.

``make bench THREADS=4`` passes all twelve runs in the four-state simulator and
in Verilator, and the four-state simulator gives 1.0000 for both stream loads
of the rate run as well.

``signoff run signoff/dps_slice.toml --only bench,coverage,mutants --out build/so_check -j 4``::

    PASS  bench        16 of 16 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 422 s
    figures: bench_enqueue_rate=1 bench_decision_rate=1 bench_cycles=19656 bench_first_segment_latency=9

``rtl_simulation_s`` is 19.3 s against the 40 s of design.json, with 99.3% of
lines and 98.9% of branches covered, as before. The draw of all modules
catches 30 of 30 mutants and the control draw 17 of 20, and the survivors are
92, 103 and 109, the three that were already known.

``make bench-cases THREADS=4`` passes its six cases. ``make bench-misses
THREADS=4`` passes with an empty list.

``make synth THREADS=8`` gives 77,893 cells, 18,990 of them flops, and
30,231.8 um2 with the macros (11,966 um2 of standard cells by the cell
report), against 78,111 cells and 30,263.3 um2 at commit 004a4d6 (run r31).
``u_filler`` has 20,152 cells and 3,023.2 um2 (20,172 and 3,021.0 in r31).
Synthesis estimates that the clock is met with 2 ps to spare (13 ps in r31),
on a path outside the filler::

    Note: [FLOW-040] 77893 cells, 18990 of them registers, area 30231.8; the clock of 1111 ps is met with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
    Note: [FLOW-046] the latest path runs from u_queue_mgr/e5_queue[3]$_DFF_P_/QN to u_cutter/sz_sat$_DFFE_PP_/D

The worst slack by ideal clocks and fan-out wires, before any repair, is
-571 ps.

Not checked after the fix
-------------------------

* Synthesis was run once, after the fix, so the drop from 13 to 2 ps of
  estimated margin is not split between the fix and the commits since r31. The
  filler's own worst path was not reported.
* We did not re-derive the 11,691 um2 of standard cells in r31. The cell
  report's standard cells, less the three macros, give 11,966 um2 here.
* No layout, equivalence check or whole sign-off was run.
* The stream was run with seed 1 and ``CW_BYTES`` at 256 only, and the mixed
  stream is not among sign-off's loads.
