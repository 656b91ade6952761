r47: the fast fetch choice laid out
===================================

The decision rate at the reset codeword size lost edges at some seeds
because open codewords waited for next packets that the cutter asked for
late (run r46). The fetch choice of run r46 (commits 627df3b and 00eb156)
removed nearly all of those losses in simulation but missed setup at global
route on both outlines. This run restructures the choice so that it meets
the clock, lays both outlines out from it and signs them off.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
92f9c25    cutter: the fetch choice of 627df3b and 00eb156, with each
           rank's round robin side by side, the new entry's order flag
           from the queue's entry count an edge later, the request's entry
           number free of the issue decision, the pool count's nonzero
           flag in a register of its own, and a second packet ahead for
           the open codeword's queue on any channel; the pool gives its
           length field beside the next pointer (00eb156)
96516e5    bench: ``make bench-rate`` over seeds 1 to 32 of each load under
           both simulators, ``make bench-misses`` on the same recipe with
           the two runs that still fail
=========  ==============================================================

The fetch choice and the clock
------------------------------

Both outlines of 00eb156 were laid out again to global route in a scratch
checkout. The base read -62.5 ps and the reduced outline -204.6 ps, as in
run r46. The worst ends of the base were the pool's write issue (from a
buffered write's bank flag through the issue to the pair's write row and
data) and the new entry's order flag ``alloc_behind_r`` (-42.1 ps), whose
path ran from the entry states through the five ranks, the round robin and a
reduction of the chosen queue's one-hot over the queues' entry counts.

Changes, each kept only where the bench's runs at the ports stay the same:

- The order flag is written an edge after the entry already (00eb156). By
  then the queue's entry count holds the new entry, and the entry is behind
  another exactly when the count is two: an entry that left the queue in
  the choice's cycle, by S2 or by its answer, has left the count, and no
  entry of a queue being fetched goes back to the pool. The flag is now
  read from the count, and the one-hot reduction is gone.
- Each of the five ranks takes its round-robin choice on its own, side by
  side, and the first rank that has a candidate selects among the five
  results. Before, the rank test stood in front of one round robin.
- The request's entry number is the first free entry, whether or not a
  request goes, so it no longer waits for the issue decision.
- The pool count's nonzero flag, which every fetch rank reads first, is a
  register of its own.

With these alone (scratch variant ``v1``), the 128 runs of seeds 1 to 32 of
the four loads in Verilator gave the same output line for line as 00eb156.
Its global route read +1.9 ps on the base and -30.6 ps on the reduced
outline, the latter on the pool's write issue again, through cells left
weak by the repair.

Run r46 traced the edges that 00eb156 leaves to two channels' open queues
waiting at once for a packet still on its way. Such a queue had used its
packet in hand with no second one fetched, since on a channel with 16 busy
queues second packets went ahead only on single-queue channels. The open
codeword's queue now fetches its second packet on any channel, at the rank
of packets for the open codeword's queue and under the same room rule as
other second packets. In the four-state simulator this removed the loss of
00eb156 at seed 1 of the 64-byte load. Taking the answer's length in the
pick's cycle out again, as a check of its worth (variant ``v2``), left every
mixed load losing 0.1% to 0.9% of its edges in Verilator.

Global route of 92f9c25 (trial layouts in a scratch checkout, the same
figures as the layouts below): base +24.8 ps, reduced outline +1.6 ps.

Rate at the reset codeword size
-------------------------------

Seeds 1 to 128 of each load, one load a run, at commit 92f9c25:

=======================================  ============  =================
load of ``rate_reset_cw``                Verilator     four-state
=======================================  ============  =================
16 busy queues, 64-byte packets, fed     128 of 128    114 of 128, 0.9998
16 busy queues, mixed packets, fed       128           125, 0.9996
16 busy queues, mixed, filled ahead      128           128
3 busy queues, mixed packets, fed        128           126, 0.9999
=======================================  ============  =================

Pairs at one decision per edge, and the worst rate where one is missed.
Verilator and the four-state simulator draw different packets from one
seed. Over the same seeds the cutter of e85b3b9 gave 376 of 512 in
Verilator (run r46). Within seeds 1 to 32, which ``make bench-rate`` runs,
the four-state simulator loses one edge of 8,000 at seeds 17 and 21 of the
64-byte load; those two runs are the listed misses of ``make
bench-misses``.

The traces of seeds 17 and 21 show the kind of edge left: one channel has
just opened a codeword on a queue with one packet in hand (its replacement,
asked for at the pick, arrives four cycles later and is eligible eight
cycles after the pick), while another channel's open queue waits for the
cost of the last packet of its queue in the pool. With 64-byte packets the
pool's one read a cycle is about 97% busy at this load, so a fetch ahead for
every opener costs more than it saves: fetching a second packet for the
first opener as well (scratch variant ``v6``) lost edges at 7 of 32 seeds
of the 64-byte load in the four-state simulator, and doing so only while the
opener's channel has no open codeword (``v7``) moved the losses from that
simulator (0 of 32) to Verilator (3 of 32). Neither is in the RTL.

The bench's twelve runs pass in Verilator on 92f9c25, and ``rate_reload``
gives 1.0000 at seeds 1 to 5 in both simulators. ``weights_one`` and
``weights_five`` give 24 to 3 of the first 27 codewords and 294, 3 and 3 of
300 on each channel, as in run r45.

Layout
------

Both outlines of commit 92f9c25 were laid out from an empty ``build/`` in a
clean checkout (the base to its scan stitch, then ``make OUTLINE=base gds
views`` and ``make OUTLINE=shrink gds views THREADS=7`` side by side, from
00:36 to 01:26 UTC). Slack is at SS unless named; overflow as in
``runs/README.rst``.

=====================  ====================  ====================
stage                  base                  reduced
=====================  ====================  ====================
synthesis              87,213 cells,         (base netlist)
                       31,312.2 um2
placement (ideal)      -7.6 ps, 55.1%        +11.4 ps, 62.2%
middle band placed     56.8%                 62.8%
global route           +24.8 ps, 0 (1,089)   +1.6 ps, 0 (4,328)
detailed route         +47.7 ps, 397         -0.5 ps, 410
                       markers, hold +2.5    markers, hold +1.1
                       ps FF                 ps FF
final                  +53.8 ps, hold +23.6  +11.2 ps, hold +23.7
                       / +7.5 ps, 0 limits,  / +7.2 ps, 0 limits,
                       397 markers, 105,035  411 markers, 106,632
                       cells, 57.7%          cells, 65.6%
views, clk period SS   1,055.1 ps            1,099.8 ps
=====================  ====================  ====================

The base's placement misses by 7.6 ps with ideal clocks on one end, a
queue's entry count fed from the room flag through the fetch choice (the
count of free entries is a chain of adders), and the clock tree and repair
take it to +24.8 ps at global route. The reduced outline's global route
uses the held-back share on 4,328 gcell edges (1,044 in run r46), 1,698 of
them between x = 260 and 270 um, along the west end of the east map, where
horizontal wires from the cutter's cells cross (the base: 1,089 and 207).
Around x = 265 um, between y = 63 and 90 um, the detailed router left 14
markers that the ECO's mending rounds did not remove (10, 10, 38, 16 and
then 5, 20, 31, 9 places away from the maps in its two series of four
rounds): four shorts (three on M6, one on M4), three cut spacings on V3 and
V6, six end-of-line markers on M4 and M6 and one corner spacing on M4. The
base ends with the 397 markers at the maps' pin faces alone.

The flow's stages give the same databases at any thread count: synthesis
and the base's stages 2 to 9, run again with 4 threads during this run (a
check started with ``THREADS=4`` remade them; it was stopped in detailed
route), and stages 2 to 10 again with 8, and the trial layout of the same
netlist with 6 and 7 threads, gave byte-identical netlists and databases
(compared by checksum). A ``make compare-pins``, whose recursion remade
the reduced outline's stages 2 to 10 with 8 threads while that outline's
sign-off ran, was stopped in the ECO; after that outline's sign-off its ECO, final stage and views were made again with 8 threads in the same checkout, and gave a byte-identical final DEF, netlist and databases. Sign-off reads the final
views, which were not remade while it ran. The ECO added 56 delay cells by hand on the base
and 73 on the reduced outline. Both views checks pass.

Three ECO trials on the reduced outline's database, each from its ECO's
result, did not clear the 14 markers: keeping each marker's metal out around
it while the nets around it were routed again raised them to 81 and then
855; six more mending rounds went 5, 10, 11 and 10; and a global route
again of the 3,620 nets through the spot with its capacity halved left
11,218 markers. None is in the flow; tidied copies of the three scripts
stay in ``eco/``, outside the build and CI.

Own checks: check-vt (SLVT 17.8% base, 18.5% reduced), scan-sim and x-sim
pass on both outlines; check-floorplan passes on the base (52.63% before
placement, middle band 56.8%) and fails on the reduced outline's middle band
alone (62.8% against 60%, listed).

Sign-off
--------

Sign-off ran in the same checkout on commit 92f9c25, ``make OUTLINE=...
signoff-run``, one outline after the other. The base ran from 00:54 to
02:13 UTC::

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing is open on the four pending M4 items at the maps' pin faces (368
shorts, 151 spacing, 36 corner spacing, 2 end-of-line keep-outs). From its
report:

- setup: func +61.7 ps SS (``hresetn`` to ``hreadyout``; between registers
  +67.6 ps, from the classifier's old profile to the handoff's wait count),
  +130.6 ps TT, +168.9 ps FF; scan_shift +6,227.8 ps SS
- hold: +23.6 ps SS (an entry state of the cutter into a scan input),
  +12.4 ps TT, +7.1 ps FF (the AHB write flag into a scan input of the
  write-data register)
- worst slew 271.6 ps against 320 ps; IR drop 1.47% on VDD, 1.29% on VSS;
  port skew 14.0 ps at ``clk``
- mutants: survivors 0, 21, 22, 92, 99, 102, 105 and 110; ``make
  mutant-proofs`` passed on 92f9c25 and proves 92, 102 and 110 (its cases
  92, 102 and 108) change no output

The reduced outline's whole run went from 02:15 to 03:24 UTC, after the
base's::

    SIGNOFF FAIL dps_slice_shrink (not signed off): 26 passed; failed: routing, lvs; not applicable: lock, antenna, rebuilt, levels, faults, record

Routing fails on the markers left beside the east map's west end: four
shorts in the wire trace (net20428 to net7422 and to net9835 and net18146 to
``u_cutter._06569_`` on M6, net3726 to net6846 on M4), cut spacing on V3 (2)
and V6 (1), end-of-line rules on M4 and M6, and one short, one corner spacing and five
end-of-line keep-outs on M4 more than the pending rows hold; LVS fails on
the same shorts (three shorted groups). Sign-off's DRC deck ran on 97 of the
die's windows and did not reach the spot. Every other check passes: setup
func +23.6 ps SS (into the tail table's write data), +134.3 ps TT, +171.3
ps FF, scan_shift +6,410.3 ps SS; hold +23.0 ps SS, +12.6 ps TT, +6.9 ps FF
(an AHB settle flag into a scan input of the address register); worst slew
279.9 ps; IR 1.30% on VDD, 1.19% on VSS; port skew 13.3 ps; mutant
survivors as on the base.

A second reduced layout was started at 02:57 UTC in another clean checkout,
of commit 8ecca63, which holds back 45% instead of 25% of M2 to M7 at global
route in the gcells at x 259 to 272 um, y 58 to 72 um on the reduced outline
alone (a wider region, x 258 to 275 um and y 55 to 87.5 um, had read -34.5 ps
at global route in a trial). Its global route read +3.1 ps, and the base's
global route gave the same database as without the change. Its detailed
route left seven markers away from the maps at x 262.6 to 263.3 um, y 87.5
to 90.0 um, just above the region, with setup -37.6 ps at one end, and the
ECO's mending rounds went 2, 24, 19 and 35, then 28, 15 and 17 places away
from the maps. The run was stopped in the ECO at 03:40 as not converging,
and b27a6a1 reverts the change; no sign-off ran on it.

Own checks and CI
-----------------

``make compare-pins`` (run as its script on the two final DEFs: 318 kept
pins, 98 south pins moved up 7.020 um), and check-vt, scan-sim and x-sim on
both outlines pass; check-floorplan passes on the base and fails on the
reduced outline's middle band alone. ``make check-cases`` passes on both
outlines (ten cases each fail their check with the message they are made
for).

``.ci/run`` passed with an empty ``HOME`` in clean clones of commits 96516e5
(8 minutes), 6f153dd (8 minutes) and c68bfb4 (9 minutes). On that commit ``make bench-rate`` fails at the two runs that
``make bench-misses`` lists (16 busy queues of 64-byte packets at seeds 17
and 21, one edge of 8,000 each in the four-state simulator) and at no other
of its 256 runs, ``make bench-misses`` fails on both in that simulator, and
``make bench`` passes its 24 runs (on 92f9c25).

Not done
--------

- The rate at the reset codeword size is not met in the four-state
  simulator at 19 of 512 pairs (``rate_codeword`` stays in the pending list).
- The 14 markers away from the maps on the reduced outline are not removed.
- No test catches mutants 0, 21, 22, 99 and 105 of this draw; 105 reads the
  request's entry number, which this run made free of the issue decision.
- No single ``make signoff``; sign-off runs and own checks ran as separate
  make targets. ``make check-cases-slow`` was not run.
- Cells remain over the 100,000 ceiling, and utilization and the reduced
  middle band over their limits (listed).
