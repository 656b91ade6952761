r51: the owed replacement and the load stall, the rate at the reset codeword size outside symbol ends
=====================================================================================================

Run r50 left 8 of the 1,024 load and seed pairs of ``make bench-rate``
losing one edge each. This run reads the lost edges with a monitor, mends
the two causes found in the cutter, lays both outlines out from the new RTL
and signs them off.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
a6a2be0    cutter: a replacement that did not go in its pick's cycle goes
           first in the next cycle; the owed queue is kept as a queue
           number, and the two top fetch ranks need no round robin; a
           waiting load withholds a pick only when L1 stays taken in the
           next cycle too
f08d258    bench: ``make bench-misses`` lists the 3 pairs that still fail
482c593    bench: sign-off's rate run at seed 28 added to the listed misses
4a370a6    cutter: a comment corrected; synthesis writes the same netlist
=========  ==============================================================

Lost edges
----------

A monitor printed the cutter's and the filler's state around each lost
edge (a debug copy of the bench, not committed). On c977771:

- At 16 busy queues of 64-byte packets, seed 36 in the four-state
  simulator, the one of the five 64-byte pairs read in detail, a channel's
  pick took its open queue's next packet while the
  queue held no further one in the pool, so the pick could not ask for a
  replacement. A packet reached the pool a cycle later, but the queue then
  stood at the open-queue rank, below the replacements of the next picks,
  which took the read in each cycle. Its fetch went three cycles after the
  pick, its answer missed S2 of the queue's next pick, the packet
  became a load, and the channel missed its turn. Seed 36, channel 3 profile
  12::

      5981  pick c3 p12, pool empty for the queue: no replacement
      5982  packet in the pool; read to c4 p9's replacement
      5983  read to c0 p13's replacement
      5984  fetch for c3 p12
      5988  S2 of c3's pick at 5986 finds no next packet (answer at 5989)
      5992  the packet's cost through the load path; c3 missed 5991

  A fetch that goes a cycle after its pick still reaches S2 in time for a
  turn five cycles on; one that goes two cycles after does not (seen at
  seed 24 of the 64-byte load on the first mend below). The other four 64-byte pairs (seeds
  124, 217, 241 and 250) were not read; they pass with the mend below.
- At 16mf seed 32 (Verilator) and 226 (four-state), the pick signal was
  high at every edge of the window, and a channel's symbol ended in it. At
  seed 209 (Verilator) the edge was lost at 10,376, eight edges before the
  window's end; it was not read further.

The first mend kept every replacement owed until it went, above the
replacements of later picks (``rate_reset_cw`` 13 pairs failing, Verilator
and four-state: owed queues that were already late took reads from
replacements still in time). Owed for the one cycle after the pick alone
gave 4 pairs (16x64f seed 40 in the four-state simulator, and 16mf seeds 32,
201 and 226); keeping a later owed queue at a rank of its own below the
replacements gave the same 4.

At 16x64f seed 40, read on the version owed for one cycle, the pick was
withheld for a load. Three enqueues in a row
were direct takes and held L1 while a load for another queue waited. At its
second cycle of waiting the enqueue of that cycle was a direct take, so the
pick of the next cycle was withheld, though the next enqueue was guessed to
go to the pool and left L1 to the load. The loop lost that edge. The stall now
reads the guess for the next cycle's enqueue, and leaves out a load that
L1 is seen to take in its own cycle. With that, the 64-byte pairs all pass.

At 16mf seed 201 (four-state), read on the same version, the edge lost
inside the window was a
mispredicted open held for a cycle: the queue chosen ahead did not fit the
symbol's remainder, and the channel's symbol ended in the window.

Synthesis
---------

Each version was synthesized in a scratch copy. The base outline's floorplan
stage holds utilization before placement to 53%, which leaves about 50 um2
over the area of c977771.

===========================================  ======  =========  ===========
RTL                                          cells   area um2   estimate
===========================================  ======  =========  ===========
c977771                                      87,480  31,367.7   -58 ps
owed vector, round robin on its rank, stall  90,058  31,609.1   -82 ps
with the actual direct take                                     (53.7%,
                                                                floorplan
                                                                refused)
owed vector, no stall change                 88,993  31,514.1   -95 ps
owed queue number, own rank, round robin on  88,509  31,448.6   -103 ps
the replacement rank
the same with the stall change               89,024  31,516.4   -89 ps
one rank 0 for the owed and the pick's own,  87,853  31,409.2   -110 ps
no stall change
the same with the stall change               86,421  31,303.3   -119 ps
owed and own ranks apart, neither with a     87,089  31,363.0   -37 ps
round robin, stall change (a6a2be0)
===========================================  ======  =========  ===========

The estimate is synthesis's own estimate of the layout's setup slack at
``clk``. Each rank's round robin is two priority encoders over 96 queues,
and both ranks hold one queue at most, because only the pick's queue can
wish for a replacement.

The rate
--------

``make bench-rate`` (1,024 load and seed pairs, each under both
simulators), on a scratch copy of the RTL of a6a2be0:

==========================  ===========================  ====================
load                        c977771                      a6a2be0
==========================  ===========================  ====================
16 queues, 64 bytes, fed    5 pairs (four-state)         0
16 queues, mixed, fed       3 (1 four-state, 2           3 (2 four-state, 1
                            Verilator)                   Verilator)
16 queues, mixed, ahead     0                            0
3 queues, mixed, fed        0                            0
all                         8 of 1,024, one edge each    3 of 1,024
==========================  ===========================  ====================

The three are 16mf seeds 32 (Verilator, 0.9999), 201 (four-state, 0.9998)
and 226 (four-state, 0.9999). At each of them the bench fails first on a
channel's symbol ending in the window, which the load is meant not to
contain, so the rate is not judged there. These are the listed misses of
``make bench-misses``. On a6a2be0 the twelve bench runs passed in both
simulators, ``weights_one``, ``rate_reload`` and ``weights_five`` at seeds 1
to 5 in both simulators, and ``make bench-cases``, ``pool-check``,
``pool-case`` and ``mutant-proofs`` passed.

Layouts
-------

Synthesis gives 87,089 cells. Both outlines were laid out from 19:38 UTC at
8 threads. The reduced outline's run, started beside the base's, was laying
out the base's first stages at the same time, so it was stopped and started
again once the base's scan stitch was written; its floorplan, scan swap and
power grid of the first start were kept, their inputs unchanged.

=========================  ======================  ======================
flow report                base                    reduced
=========================  ======================  ======================
placement                  55.5%, -17.7 ps SS,     63.2%, middle band
                           middle band 55.8%       61.6%, +1.6 ps SS
global route               +9.2 ps SS, 481 edges   -4.6 ps SS, 3,869
                           into the held-back      edges into it
                           share
detailed route             +26.2 ps SS, 397        -9.3 ps SS, 397
                           markers                 markers
ECO                        +41.3 ps SS, hold       +8.2 ps SS, hold
                           +19.7 / +4.9 ps, 1      +20.7 / +6.4 ps, no
                           slew violation          limit violation
limit repair               +27.2 ps SS, hold       passes through
                           +21.5 / +7.5 ps, no
                           limit violation, 397
                           markers
final cells                108,271                 108,180
=========================  ======================  ======================

The base's ECO left ``load_slew41751/A`` at 376.4 ps against the slew limit
of 320 ps. The limit repair added one buffer; its first route of the changed
net left 9,792 markers, its first mending round routed 86,723 nets again and
left 400, and the next rounds ended at the 397 markers at the maps' pin
faces.

The reduced outline's middle band placed at 61.6%, over its limit of 60%,
where it placed at 58.9% in r50 from a netlist of 391 more cells. Its
placement repair inserted 5,813 buffers and sized 21,219 cells up, against
4,882 and 15,117 on the base, and met setup at placement where the base did
not. The floorplan check fails on this item alone, and the pending row
``middle_band`` is back.

Sign-off
--------

The whole sign-off ran with seven jobs on the layouts above: the base's
from 20:02 to 20:49 UTC, the reduced outline's from 21:12 to 22:07 UTC, one
after the other, and the base's once more from 22:09 to 23:00 UTC, with the same verdict and figures, for its
rows of ``runs/signoff.csv``, which the first run had written and which were
lost from the working tree before they were committed::

    SIGNOFF FAIL dps_slice (not signed off): 26 passed; failed: mutants; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dps_slice_shrink (not signed off): 27 passed; failed: mutants; open: routing; not applicable: antenna, rebuilt, levels, faults, record

The mutant check catches 25 of the 30 mutants drawn over all modules on
both outlines, one fewer than the 26 it needs::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    note: survivor 22 (all): rtl/dps_cutter.sv:963: 's1_use[q] & q_want[q][0] & ~q_own_nz[q]' stuck at 0 in 'used_more | (s1_use[q] & q_want[q][0] & ~q_own_nz[q])', in the logic of u_cutter.replace_wish

Survivor 22 is new with the replacement wish of a6a2be0. The check mutates
a netlist in which that term of queue 77 alone (channel 4, profile 13)
carries the mutant. A copy of the RTL with the term stuck at 0 for every
queue fails ``rate_reset_cw`` at seeds 12 and 21 of seeds 1 to 24 of the
64-byte load, and sign-off's rate run at seeds 1, 31 and 33 of 1 to 40. With
that run moved to seed 1 in a trial, ``signoff run --only bench,mutants``
(its own output folder) still found 22 a survivor, and sign-off's mutant
bench with mutant 22 on passed the run at seed 1; reading its mutated
netlist showed the single queue. With the term stuck at 0 for queue 77
alone, seeds 1 to 420 of sign-off's rate run lost an edge at seed 28 only,
where the RTL itself loses one (a listed miss). The trial was dropped and no
test was added. The other survivors are 0, 21, 23 and 29 of the draw over all
modules (0, 21, 22 and 28 in r50) and 92, 99, 102, 105 and 110 of the
control draw, which passes at 75%.

Routing is open on both outlines on the four pending M4 items at the maps'
pin faces alone (368 shorts, 151 spacing, 36 corner spacing and 2
end-of-line keep-outs), with 0 shorts and 0 open nets in the wire trace,
and LVS passes all seven items on both.

=============================  =========================  =========================
sign-off figure                base                       reduced
=============================  =========================  =========================
setup, func, SS                +41.7 ps (a queue manager  +16.5 ps (between two of
                               E5 queue register into     the filler's loop credit
                               the cutter's divider;      registers; ``hresetn``
                               ``hresetn`` to             to ``hreadyout`` +22.2
                               ``hreadyout`` +84.1 ps)    ps)
setup, func, TT / FF           +146.9 / +181.0 ps         +102.8 / +147.7 ps
setup, scan_shift, SS          +6,158.2 ps                +6,352.4 ps
hold, SS / TT / FF             +20.4 / +11.2 / +6.9 ps    +19.6 / +11.5 / +5.7 ps
worst hold at FF               a filler credit register   an AHB write data
                               into another channel's     register into another's
                               scan input                 scan input
worst slew                     255.4 ps                   247.7 ps (limit 320)
IR drop, VDD / VSS             1.25% / 1.32%              1.29% / 1.18% (limit 3%)
port skew, ``clk`` SS          10.8 ps                    10.0 ps (limit 55.6)
clock slew, TT                 25.7 ps                    24.7 ps (limit 60)
wire length                    1,130,181 um               1,158,258 um
coverage, lines / branches     99.4% / 98.9%              99.4% / 98.9%
mutants, all / control         83.3% / 75%                83.3% / 75%
=============================  =========================  =========================

Sign-off's RTL check passed on both and notes that 3,903 (base) and 3,955
(reduced) of 61,156 compare points rest on 20,000 random cycles.

After the layouts, ``compare-pins`` (318 kept pins, 98 south pins moved up
7.020 um) and, on each outline, ``check-vt`` (21.4% base, 19.3% reduced),
``scan-sim``, ``x-sim``, ``check-cases`` and ``check-cases-slow`` passed.
``check-floorplan`` passed on the base and failed on the reduced outline's
middle band alone (61.6% against 60%).

Two own checks were first started with ``THREADS=4`` while the base's
first sign-off ran. Because the thread count is part of each stage's
command, their ``make final`` laid the base out again from its floorplan
to its clock tree, and one of them its limit repair, before they were
stopped. Those stages came out the same: the placement picture matched
pixel for pixel, the scan chains file was unchanged, and ``final.def``,
``final.gds``, ``final.v`` and ``12_final.odb`` of both outlines kept their
checksums, also after ``make final`` at the pinned 8 threads brought every
stage's command back.

What this run did not do
------------------------

- No test catches mutant 22, so sign-off fails on its mutant check, and so
  does ``.ci/run`` (clean clone of commit 03c49d6, empty ``HOME``, 5
  minutes), whose layout part passed.
- The three mixed pairs of ``make bench-rate`` fail on a symbol end inside
  the window, and sign-off's rate run at seed 28 loses an edge of 64-byte
  packets in Verilator; these four are the listed misses. Seeds 1 to 120 of
  that run were tried on the RTL of a6a2be0 in Verilator only.
- ``make signoff`` did not run as one target, no layout was made from an
  empty build folder, and the rate loads ran at ``CHANNELS`` = 6 only.
- The reduced outline's middle band is over its limit; no placement change
  was tried.
- The versions in the synthesis table, the monitor and the mutant copies
  were built in scratch copies of the tree, and none is kept.
