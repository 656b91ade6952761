r20: mutant survivors before and after the prefetch change
=========================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. Run record r09 left five survivors on the RTL of before the prefetch
change: 6 and 20 of the first draw, and 92, 101 and 108 of the control draw.
We looked for a test for each and proved the three of the control draw to
change no output. The prefetch change rewrites the cutter, so its draw differs,
and we ran the check on both.

Runs
----

``signoff run signoff/dps_slice.toml --only mutants``:

=========  ========  ========================  =============  =============
run        RTL       bench                     all            control
=========  ========  ========================  =============  =============
``mut_1``  ba8163c   324dfd0                   27 of 30       17 of 20
``mut_3``  ba8163c   93f5fd7, r09's runs       28 of 30       17 of 20
``mut_2``  4dc2041   31f501c                   26 of 30       16 of 20
``mut_4``  4dc2041   93f5fd7                   26 of 30     17 of 20
=========  ========  ========================  =============  =============

``mut_3`` ran the bench of commit 93f5fd7 on the RTL of commit ba8163c, with
the twelfth run back at ``+test=regs``, because the rate run fails on that
RTL. Survivors, by the numbers of each draw:

=========  ==============================================================
run        survivors
=========  ==============================================================
``mut_1``  3, 6, 20; control 92, 101, 108
``mut_3``  6, 20; control 92, 101, 108
``mut_2``  3, 6, 20, 21; control 92, 100, 103, 109
``mut_4``  3, 6, 20, 21; control 92, 103, 109
=========  ==============================================================

Mutant 3 (``ld_valid`` stuck at 0 in ``load_stall``) was lost in ``mut_1``,
when the workload's steady phase first used the feed of the rate loads. The
stream of before catches it again in the workload::

    workload: steady window of 2000 edges with 1 busy queue on each of five channels: enqueue 1.0000, decisions 0.9975
    BENCH FAIL: cycle 17000: decision rate 0.9975 below one per cycle with 1 busy queue on each of five channels

On the new RTL a load takes L1 beside every enqueue that is not a direct take,
so it waits for S1 only behind direct takes on two cycles running while picks
fill S1, and no run makes that. It survives there.

Mutant 100 of the new draw (``s2_valid`` stuck at 1 in ``s2_last_hit`` of
prefetch entry 20) moves the entry on stale S2 fields in a cycle with no pick.
Entry 20 is in use only with many busy queues, and such cycles come only with
back pressure, so the rate run gained ``16r``: 16 busy queues a channel with
``seg_ready`` high on half the edges::

    BENCH FAIL: cycle 2924: modem 100 channel 0: packet 01000351 started before packet 0100034d finished

Tests not found
---------------

* 6 (bit 45 of a buffered write on the pool's second write bus, entry 0)
  needs two writes ready in the buffer at once. A write waits only while a
  read in the same cycle hits the bank of its pair's held write, which one
  read can do for one pair at a time, so the older of two waiting writes must
  be held back by a still older one of its own pair. That takes reads of
  one bank on three edges running, exactly behind writes to it, then reads of
  two other chosen banks. A probe counter in a copy of the pool saw at most
  one buffered write in every run of the bench, in the rate loads from 1 to
  16 busy queues and in the workload at 16. The r09 trials of pool drains and
  bank bursts saw at most four writes, all of one pair.
* 20 (prefetch entry 10 goes to WAIT instead of FREE when released) leaves
  the cutter with one entry less for good. On the old RTL, 154 rate loads
  (one busy queue a channel, 0 to 6 parked queues of 1 to 16 packets, two
  seeds) gave the same decision rate to four places with and without it, and
  on the new RTL so did the loads of run record r19. No load that meets the
  rate needs the last entry.
* 21 of the new draw (``pick_valid & (pick_kind == KIND_WHOLE)`` stuck at 1
  in ``s1_use``) changes which replacement fetches are asked for, and only
  their timing. No rate load, with or without back pressure or parked
  queues, tells it apart.

Proofs for the control draw
---------------------------

The three of the control draw (92, 101 and 108 before, 92, 103 and 109 after)
are in the filler, whose logic they touch the prefetch change did not alter.
``tests/mutants/filler_proofs.py`` (``make mutant-proofs``) proves each by
4-step induction on the filler, with the clock gates taken as enables,
``scan_en`` at 0, every register starting at zero and CHANNELS = 6:

* 92 and 108 (a credit write with ``win[2]`` stuck at 1, or ``credit_any`` at
  0, in ``credit_write``): while the staged credits equal the stored ones of
  the staged channel, or are zero before its first opening pick, the mutated
  write leaves the store and the staged credits as they would be. The
  invariant is proved with the rest.
* 101 (``open_hit[5]`` stuck at 1 for ``rem_r``): the mutant's remainder of
  channel 5 is kept beside the design's, and wherever the two differ the
  channel is closed, does not wish to be served and is not staged into the
  loop. Three of the design's own invariants make it inductive.

Each proof fails, with a trace from reset within 24 steps, on a mutant of the
same logic that does change outputs (winners keep their credit; the remainder
ignores picks). The script exits 1 unless the three prove and the two
controls fail::

    OK  108                PASS (expected PASS)
    OK  92                 PASS (expected PASS)
    OK  credit_control     FAIL (expected FAIL)
    OK  101                PASS (expected PASS)
    OK  remainder_control  FAIL (expected FAIL)

It passed on the RTL of commit ba8163c and again on commit 31f501c.

The equivalence checker was tried first on mutant 108, with the original
filler's reference against a netlist of the mutated filler synthesized
alone, in mode reset with ``scan_en`` held at 0. It ended after 844 s with no
answer (``INCONCLUSIVE: budget-exhausted, no-proof``), and again after 563 s
with ``unset_registers: chosen_after_reset``, so the open tools stand in for
this step. A bounded check and a property-directed proof of the two whole
fillers side by side did not finish in several minutes either, which is why
the proofs carry their invariants.

Sign-off does not know of these proofs and counts the three as survivors.

Not done: a test for 3 and 21 on the new RTL, and for 6 and 20 on either.
