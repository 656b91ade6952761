r26: tests for the mutant survivors
===================================

Sign-off's mutant check left survivors 3, 6, 20 and 21 of the first draw on
the prefetch RTL, and 92, 103 and 109 of the control draw, which
``make mutant-proofs`` proves to change no output (run record r20). The
numbering of the draw is that of r20's ``mut_4``. We looked again for a test
of each of the four, and added the bench assertion of design review row P3.
The RTL and the draw were not changed.

Sign-off's bench may not reach inside the slice, and the mutant check runs
the bench on a flattened netlist, in which the cutter's registers have other
names. A check of the prefetch entries at the end of a run would therefore
not build there, so every new check reads the ports.

Prefetch run
------------

The cutter fetches next packets for hot queues while their packets wait for
a pick, and every dequeue frees a pool slot and returns a credit. A backlog
with no capacity therefore returns as many credits as the slice dequeued for
it, which follows from the plan's prefetch rules and can be counted at the
credit port. The new test ``prefetch`` counts them in two states, once after
the reset and once after a drain:

* Picks are stopped (``CTRL.enable`` at 0) in open codewords of three
  channels, and two queues of every channel, with weights of 200 so that
  both are hot, get four 64-byte packets each. The hot queues then ask for
  more entries than the buffer has, and the count is set by the 24 entries
  less the two kept free: 28 credits.
* No symbol is open and one queue a channel gets four packets. Before it, a
  100-unit symbol cuts a shortened codeword from a packet of queue 19
  (channel 1, profile 3) and ends with that pick. After the reset a packet
  of channel 2 is picked behind it, after the drain it is not, so queue 19
  is the last pick only in the second count. Both give 17 credits.

A buffer entry that is never freed gives one credit less after the drain,
and so does a use flag that counts a pick where there is none. On the
mutants::

    20: BENCH FAIL: cycle 6725: prefetch: 27 credits back with picks stopped after a drain, 28 after the reset
    21: BENCH FAIL: cycle 6731: prefetch: 15 credits back with queue 19 picked last, 17 with queue 32

In the mutated netlist the stuck term of mutant 21 feeds the use flag of
queue 19 alone, which is why the short pick is on that queue.

Codeword registers in traffic
-----------------------------

The interface specification (section Registers) lets software change
``CW_BYTES`` and ``CW_OVERHEAD`` only while no descriptor is queued and no
symbol is open. The bench now judges every word write of either register on
each edge from its posting to its answer, and fails the run when the model
holds a queued packet or an open symbol in that span. The ``reset_core``
run wrote ``CW_OVERHEAD`` in traffic for its write in flight at the core
reset, so that write now goes to the ``SCHED`` row of profile 15 on the
idle channel 5, which the run reads back at its reset value. With
``+live_cw_bytes`` the capacity run writes ``CW_BYTES`` while channel 5
holds packets, and ``make bench-cases`` expects that failure in both
simulators::

    PASS case build/bench/cases/test=capacity,seed=7,live_cw_bytes.sim.log: BENCH FAIL: cycle 2612: CW_BYTES written while traffic is open: 63 packets queued, 1 symbols open
    PASS case build/bench/cases/test=capacity,seed=7,live_cw_bytes.verilator.log: BENCH FAIL: cycle 2663: CW_BYTES written while traffic is open: 63 packets queued, 1 symbols open

Two buffered pool writes
------------------------

Mutant 6 (bit 45 of a buffered write on the pool's second write bus,
entry 0) needs two buffered writes of two pairs ready at once, the younger
in entry 0. A read always wins its bank, so a write waits only while a read
goes to the bank of its pair's held write, and one read holds one pair. A
search over a model of the write buffer, with every read a prefetch two
cycles behind its write, gives nine writes as the shortest way: bank 0 of
pair 0 on five cycles, the first three and the fifth fetched, then bank 0 of
pair 1, pair 0 and pair 1 twice, the first and the last of these fetched.
The younger ready write is then the last, which is read back.

At the ports the slots follow from two rules of the queue manager. After a
reset every queue's spare is its own slot, and a direct take frees the slot
that it was written to, which the enqueue three behind takes as its queue's
next spare. Nine direct takes to queues 0, 16, 32, 48, 2, 18, 53, 69 and 85
therefore leave spares 0, 16, 32, 48, 2 and 18 on the last six, and nine
enqueues to queues 48, 2, 18, 64, 53, 69, 80, 34 and 85 then write slots 0,
16, 32, 64, 48, 2, 80, 34 and 18. The queues that hold a packet are hot, two
a channel, and fetch the new one two edges after its write. A probe bound to
the pool in a scratch build saw the two ready writes once in that run, and
none in 600 random bursts of 6 to 15 descriptors to the same queues, each
after a core reset. The packets are 200 bytes long, so bit 7 of the length,
which bit 45 holds, is set. The new test ``pool_pairs`` sends the eighteen
descriptors with no capacity. On the
mutant::

    6: BENCH FAIL: cycle 7880: packet 070002b7 last flag 1 with 128 of 200 bytes left

Both new tests join the capacity run, ``+test=capacity,prefetch,pool_pairs
+seed=7``, because the bench has twelve runs. A core reset parts them, and
the run grows from 3,196 to 7,922 edges.

Test not found
--------------

Mutant 3 (``ld_valid`` stuck at 0 in ``load_stall``) only stops a waiting
load from withholding a pick. After two cycles of direct takes and picks,
an enqueue that is not a direct take gives the load L1 anyway, and the
design then withholds a pick that nothing needs, which the mutant does not.
Only three or more direct takes running while picks fill S1 delay the
loaded queue's first cost in the mutant, and only until a cycle without
either. The mutant therefore makes more decisions, not fewer, and a direct
take's latency does not grow. The plan has a load take S1 while a direct
take holds L1, but neither document bounds the wait at the ports. We tried
a stream of one 64-byte descriptor an edge to the 80 queues of channels 0
to 4 in turn (channel k mod 5, profile k/5 mod 16), with the feeder opening
a symbol on every channel with work, while queues 80 and 81 of channel 5
held 40 packets each and queue 82 held 30, which reach it from the pool.
The stream ran until queue 82 was empty. Only 388 of the 1,227 enqueues
were direct takes, a probe saw one cycle in which a waiting load met a pick
and an enqueue after two cycles, and the mutant emptied queue 82 in the
same 1,119 edges. Sixteen direct takes to channel 5 in the middle of the
window of the rate loads at 2, 4 and 16 busy queues met no waiting load
either, because those runs made only 1 to 10 loads in all.

Runs
----

``signoff run signoff/dps_slice.toml --only mutants -j 2``:

=============  ========  ================  ===============================
run            commit    all               control
=============  ========  ================  ===============================
before         8bce10e   26 of 30          17 of 20
after          e94b722   29 of 30          17 of 20
=============  ========  ================  ===============================

Survivors after: 3 of the first draw, and 92, 103 and 109 of the control
draw, which ``make mutant-proofs`` still covers. In both runs sign-off set
control mutant 94 aside by its own rule and drew another.

``signoff run signoff/dps_slice.toml --only bench -j 2`` passes 16 of 16
items at commit e94b722. The twelve runs took 22.5 s of Verilator wall time
together before the new tests, with the capacity run at 0.49 s, and 26.1 s
after them, with the capacity run at 1.11 s. The machine was shared with
layout runs, and the unchanged rate and random runs took 2.0 s and 1.5 s
longer in the second measurement, so most of the rise is load. Both sums
are within the 40 s of design.json. ``make bench`` passes the twelve runs in
both simulators, and ``make bench-cases`` passes its case.

Found on the way
----------------

* Control mutant 100 is caught only through the random trajectory of the
  ``16r`` load. The first version of the register check ran as a process of
  its own, which moved Verilator's order of the ``$urandom`` draws. The load
  then gave 0.5065 decisions per edge instead of 0.4885, and mutant 100
  survived (16 of 20 in the control draw). The check now runs in the port
  monitor's process, and the load gives 0.4885 again.
* The load of 16 busy queues of 64-byte packets has no margin. With the
  first version of the register check and without the register test
  ahead of it, ``+test=rate_queues +loads=2,3,4,16,1p,16p,16r,1m,2m,3m,4m,3mp
  +reset`` gave::

      BENCH FAIL: cycle 15207: decision rate 0.9995 below one per cycle with 16 busy queues on each of five channels, 64-byte packets

  That was on sign-off's flattened netlist with no mutant. On the RTL, and
  with the committed bench, the same plusargs give 1.0000.
* The stream above, without channel 5, made 591 decisions in the 800 edges
  from 200 to 1,000 after its start, with ``CW_BYTES`` at 1,800 and again
  at 256, while each of the five channels had an open symbol and a packet
  not yet sent on every edge. The offered 991 descriptors outran the 729
  segments, so the queues did fill. The rate loads, which fill every busy
  queue before capacity opens and then feed the emptiest, give 1.0000 at 16
  busy queues. The stream is not in the bench, and we did not check it
  against the rate loads' rule that every busy queue holds a packet, so it
  stands here as an open finding on the rate requirement, not as a listed miss.
* Six busy queues of mixed packets give 0.9970 behind a load of five and
  0.9995 at the end of the sign-off list, so the mixed rate beyond four busy
  queues still fails (r19's probes gave 0.9930 at eight).

Not run: the gate-level bench and the layout checks. Mutant 3 stays a
survivor.
