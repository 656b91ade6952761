r52: a test for the replacement wish's survivor, and one make signoff from an empty build folder
================================================================================================

Run r51 left sign-off's mutant check one mutant short (25 of 30 caught, 26
needed): mutant 22, the term of the cutter's replacement wish for a pick
that takes its queue's only packet, stuck at 0, had no test. This run adds
a bench test that catches it, and lays both outlines out again from an
empty build folder with one ``make signoff``. The RTL is that of r51
(a6a2be0, comment 4a370a6) and the flow that of r50 (c7652f3).

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
07cef0b    bench: ``latency_behind``, a second descriptor 1 to 4 edges
           behind its queue's only packet on every queue, held to 17
           edges; a failing case in ``tests/cases/bench_cases.txt``; the
           comments of ``prefetch_top`` and ``prefetch_room`` corrected
d70601d    bench: ``latency_behind``'s comment names the fetch path of each
           spacing; comment only
=========  ==============================================================

The mutant
----------

In the netlist that sign-off mutates, mutant 22 acts on queue 77 alone
(channel 4, profile 13): the mutated term feeds bit 77 of the replacement
wish alone. All trials
below ran on scratch copies of the tree, with the RTL's term stuck at 0 for
queue 77 alone, in Verilator.

- ``rate_reset_cw`` with 16 busy queues of 64-byte packets at seeds 12 and
  21, which the r51 record names as failing with the term stuck at 0 for
  every queue, pass with queue 77 alone, also on sign-off's own mutant bench
  with mutant 22 on.
- A test that filled the prefetch buffer with hot queues' next packets, so
  that only a replacement could fetch profile 13's next packet, and then
  gave its channel capacity: the second segment left 4 edges after the
  first on the RTL and on the mutant copy alike. The fill left 7 entries
  free, not the 2 that were meant, so profile 13 fetched its next packets
  ahead. It was not kept.
- Pairs of 64-byte descriptors to one queue on a quiet slice, the second 1
  to 4 edges after the first, with capacity for the first: on the RTL the
  second took 17 edges on all 384 queue and spacing pairs; on the mutant
  copy it took 18 at queue 77 and spacing 2 and 17 everywhere else. This
  became ``latency_behind``.

A monitor on queue 77 (a debug copy of the bench, not committed) showed
the four spacings take four fetch paths: the second packet reached the pool
a cycle before the pick and was fetched ahead as a next packet; in the
pick's cycle, fetched as the pick's replacement (the term of mutant 22);
a cycle after, fetched as the owed replacement; and two cycles after,
fetched as a queue with no packet.

The test ran in both simulators with the twelve bench runs (all pass, the
new run adding about 2.4 s of Verilator time), and its case
``+behind_units=70``, which ends the symbol with the first packet, fails in
both with ``latency_behind: queue 0: a descriptor 1 edges behind the
queue's only packet took 26 edges`` (27 in Verilator), as
``make bench-cases`` requires. ``signoff run --only bench,mutants`` (its own
output folder) then caught mutant 22 with the latency run::

    22,all,caught,"test=latency,latency_behind,load_wait,spill_wait,end_pipeline",...

The prefetch tests' fill
------------------------

The same monitor counted the prefetch buffer's free entries during the fill
of ``prefetch_top`` and ``prefetch_room``, which give profiles 15 and then
14 of five channels three 64-byte packets each. Each profile 15 queue
fetched two next packets and each profile 14 queue one, since a second
next packet is fetched ahead only where one queue of the channel holds
packets, so the fill holds entries 0 to 14 (9 free), not 0 to 19. At
``prefetch_top``'s capacity entries 0 to 16 are held; at
``prefetch_room``'s, entries 0 to 14, 16 and 17, with 7 free. The comments
now say so. Neither test reaches entries 17 to 23, and ``prefetch_room``'s
opener never waits for the packet that goes back.

A rate miss read
----------------

``rate_reset_cw`` with 16 busy queues of mixed fed packets at seed 32
(Verilator, a listed miss) was run with a check of each window edge and a
monitor of the filler (debug copies of the bench, not committed): no
segment left at edge 10,374, with all five symbols open, at channel 1's
turn. The filler picked on every edge of the window. At that turn channel
1 had 70 units of remainder and no open codeword, and every queue's cost
was above it, so rule 3 opened a codeword shortened to the 6 bytes that
the remainder less ``CW_OVERHEAD`` paid for. The divider sized it, and its
command left at 10,381, ahead of the command of that edge's pick, which
left a cycle late, at 10,382 (the trace was read to 10,382). Channel 1's
end entry followed, the one symbol end inside the window, on which the
bench fails the load. This is the shortened command taking the first free
output cycle that the plan describes (section The decision loop): the
loop decided on every edge, and the command stream lost the edge of the
shortened pick. Seeds 201 and 226 (four-state) were not read in this run.

One make signoff
----------------

A first ``make signoff`` in the session's build folder, started at 23:49
UTC, found every layout stage unchanged and was stopped during the base's
sign-off, so that the run below could start from an empty folder instead.
The run below cloned commit 07cef0b into a new folder, linked its
``build/`` to an empty folder, and ran ``make signoff`` from 23:51 to 01:55
UTC at the committed defaults (8 threads in each layout stage, seven
sign-off jobs). CI's own run of 07cef0b shared the machine for its first
eight minutes.

Synthesis and both layouts to GDS and views took until 00:17 UTC. The final
DEF, netlist, database and all views of both outlines have the checksums of
r51, and the GDS of each is the same record for record once the library and
structure timestamps are left out, so both layouts were made again exactly.
The whole sign-off of the base ran from 00:17 to 01:02 UTC and that of the
reduced outline from 01:02 to 01:51 UTC::

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

On both, the routing check is open on the four pending M4 items alone::

    OPEN  routing      4 of 8 items passed
        fail rules/Corner_Spacing/M4: 36 in .../routing/violations.txt
        fail rules/Lef58EolKeepOut/M4: 2 in .../routing/violations.txt
        fail rules/Metal_Spacing/M4: 151 in .../routing/violations.txt
        fail rules/Short/M4: 368 in .../routing/violations.txt

and the mutant check passes on both::

    PASS  mutants      2 of 2 items passed
    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The survivors are 0, 21, 23 and 29 of the draw over all modules and 92, 99,
102, 105 and 110 of the control draw. Every other figure of both reports
equals that of r51 (the table of the r51 record), and the record's 17
figures came out as committed, so ``runs/signoff.csv`` is unchanged. The
lock item did not apply, since the new folder had no lock folder beside it;
``signoff run --only lock`` (own output folders) passed on both
configurations in the working tree, whose lock files are those of 07cef0b.

After the two runs, ``compare-pins`` and, on both outlines, ``check-vt``,
``scan-sim``, ``x-sim`` and ``check-cases`` passed. ``check-floorplan``
passed on the base and failed on the reduced outline's middle band alone::

    FAIL middle band: 61.6% of its rows, at most 60%
    make signoff: failed: shrink:check-floorplan

so ``make signoff`` ended failed and the layouts are not a release
candidate. ``.ci/run`` passed with an empty ``HOME`` in a clean clone of
07cef0b (5 minutes).

What this run did not do
------------------------

- The decision rate at the reset codeword size is unchanged: the four
  listed misses stand, and no RTL changed.
- ``check-cases-slow``, which ``make signoff`` does not run, was not run
  again; it passed on the same layouts in r51.
- The reduced outline's middle band stays over its limit, and utilization
  and the cell count are unchanged.
- The mutant check passes with no mutant to spare, and ``latency_behind``
  catches mutant 22 at one queue and spacing only.
- The trials of the mutant and of the prefetch fill ran in Verilator on
  scratch copies of the tree, none kept; ``latency_behind`` itself ran in
  both simulators.
