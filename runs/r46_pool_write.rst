r46: a lost write in the pool, a fetch choice that meets the rate but not the clock
===================================================================================

The decision rate at the reset codeword size still lost one to three edges
in 8,000 at some seeds (run r45). This run finds the late fetches behind
those edges and a fetch choice that removes all but one of them, which
turns up a lost write in the pool's write buffer on the way. The fetch
choice misses setup at global route on both outlines, so the layouts of this
run carry the pool's fix alone, on the cutter of r45.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
627df3b    cutter: the answer to the packet behind the one taken decides
           a replacement in the pick's cycle, a pick that takes its
           queue's only packet asks for the next at the rank of a
           replacement, second packets ahead only on channels with one
           busy queue; pool: an offered write that finds both issue buses
           taken joins the buffer
b1a5b65    bench: ``make bench-rate`` (``rate_reset_cw`` over seeds 1 to
           8, one load a run)
fbf59a2    bench: ``tests/cases/pool_tb.sv``, ``make pool-check`` and its
           failing case ``make pool-case``, both in CI
00eb156    cutter: the fill comparison a cycle ahead from the pool's
           length field, a new entry's queue and order flag an edge later
e85b3b9    cutter, queue manager and top back to d63bf05; the pool keeps
           its fix
b10ff6c    listed misses, plan and pending row for e85b3b9
=========  ==============================================================

Late fetches
------------

A copy of the bench printed, for every edge of the window without a
decision, the state of each channel's open queue in the cutter. With five
channels a channel can be served at most once in four cycles, so an edge is
lost only when two channels are short of a candidate at once. In every lost
edge one of them had opened a codeword three cycles before on a queue with
no further packet in hand or on its way, and the other was still waiting
for a packet asked for late. Three causes showed:

- The packet behind the one taken, still on its way, is taken to be as long
  as the one taken. Its answer often arrives in the pick's own cycle, and
  with mixed sizes the guess was wrong either way: a replacement that was
  needed went out two cycles late, or one that was not needed held an
  entry.
- A pick that takes a queue's only packet, while the next pick needs
  another, asked for it only through the lower ranks. At 16 busy queues of
  64-byte packets four channels at full rate kept the pool's read busy with
  replacements every cycle, and a codeword just opened waited for its second
  packet until a cycle fell free, 20 cycles and more.
- At 16 busy queues a channel, second packets fetched ahead for hot queues
  were mostly not used before the hot set moved on: at 64-byte packets 79 of
  314 such fetches went back to the pool (seed 1, with the first change in
  place), and at mixed sizes such entries left 1 to 5 of the 24 free.

The fetch choice of 627df3b mends all three. Over seeds 1 to 128 of each
load (Verilator, one load a run):

=======================================  ==================  ================
load of ``rate_reset_cw``                d63bf05, e85b3b9    627df3b, 00eb156
=======================================  ==================  ================
16 busy queues, 64-byte packets, fed     48 of 128, 0.9989   127, 0.9998
16 busy queues, mixed packets, fed       100, 0.9995         128
16 busy queues, mixed, filled ahead      117, 0.9946         128
3 busy queues, mixed packets, fed        111, 0.9996         128
=======================================  ==================  ================

Pairs at one decision per edge, and the worst rate where one is missed.
The pair left is 64-byte packets at seed 38 (0.9998), where two channels'
open queues waited at once for their last pooled packet, still on its way.
With 64-byte packets the load needs a pool read for 27 of every 28
decisions (the fill that ends a codeword splits a packet), and 7,769 of the
8,000 edges of seed 1 issued one on d63bf05 (7,684 on 627df3b), so a fetch
that comes late is seldom made up.

Moving the guesses around instead (more entries, other ranks) traded misses
between the loads; 32 entries, for example, cut the misses of seeds 1 to 16
from 17 to 7 of 64 pairs, at 517 um2 more in synthesis.

The lost write
--------------

With the faster fetches, seed 55 of the 64-byte load stopped on a segment
for a packet that had already finished. The segment carried the descriptor
that a pool slot held before its last write: the write at cycle 7,896 never
reached the bank. In that cycle two older buffered writes took both issue
buses while the new write was ready, and the buffer keeps a write only when
it is not ready, so nothing kept it. The buffer now keeps every offered
write that takes no bus, and the room count follows the same rule.

Over the 512 rate pairs of d63bf05 the fault did not show at the ports. The
pool bench of fbf59a2 drives the pool alone with reads aimed at the bank of
each write, and fails on d63bf05's pool at every seed from 1 to 30; at seed
1 its first miss is slot 3969, read at cycle 2025 with the next pointer of
the write before. ``make pool-case`` puts the fault back by sed and requires
that failure, and both targets run in CI.

The fetch choice and the clock
------------------------------

Both outlines of 627df3b were started from a clean checkout. The base
missed setup by 74.4 ps at global route, and the reduced outline did not
route globally (11,568 over capacity, most at the mouths of the centre gap).
Each change was then laid out alone on d63bf05 to global route (base, SS,
ideal clocks at placement):

==============================================  ==========  ============
netlist                                         placement   global route
==============================================  ==========  ============
d63bf05 (as run r45)                            +21.5 ps    +14.0 ps
answer decides in the pick's cycle              -107.6 ps   -129.9 ps
pick of the only packet asks at once            +8.3 ps     -31.3 ps
second packets only on one-queue channels       -12.2 ps    -4.3 ps
all three, comparison a cycle ahead             +1.4 ps     +2.8 ps
... and the new entry written an edge later     -12.4 ps    -62.5 ps
e85b3b9 (d63bf05 with the pool's fix)           +25.8 ps    -1.1 ps
==============================================  ==========  ============

The comparison a cycle ahead takes the length from the pool beside the next
pointer. On the reduced outline that netlist read -51.4 and -80.8 ps, and
00eb156 +4.6 and -204.6 ps, on the pool's read address and write issue. The
worst ends are the fetch choice's own (the new entry's order flag and
queue), so the choice needs a pipeline stage of its own before the rate
mend can be laid out. 627df3b and 00eb156 give the same rate at every one of
the 512 pairs and pass the twelve bench lines.

Layout
------

Both outlines of commit e85b3b9 were laid out from an empty ``build/`` in a
clean checkout (the base to its scan stitch, then ``make OUTLINE=base gds
views`` and ``make OUTLINE=shrink gds views`` side by side). Slack is at SS
unless named; overflow as in ``runs/README.rst``.

=====================  ====================  ====================
stage                  base                  reduced
=====================  ====================  ====================
synthesis              84,825 cells,         (base netlist)
                       31,089.1 um2
placement (ideal)      +25.8 ps, 54.2%       +5.6 ps, 60.8%
middle band placed     55.6%                 62.4%
global route           -1.1 ps at one end,   +2.6 ps, 0 (1,044)
                       0 (126)
detailed route         +13.9 ps, 397         +16.3 ps, 397
                       markers, hold -7.6    markers, hold -2.3
                       ps FF                 ps FF
final                  +13.6 ps, hold +21.7  +14.1 ps, hold +19.3
                       / +7.5 ps, 0 limits,  / +4.4 ps, 0 limits,
                       104,090 cells, 57.2%  104,551 cells, 64.8%
views, clk period SS    1,097.4 ps            1,095.2 ps
=====================  ====================  ====================

Setup ends 16 ps below run r45 on the base, on the cutter's fetch choice
into the entries' order flags, which the pool's fix does not touch; the
placement of a changed netlist moves such paths by this much either way.
The ECO added 57 delay cells by hand on the base and 74 on the reduced
outline. Both views checks pass.

Own checks on both outlines: compare-pins (318 pins kept, 98 south pins
moved up 7.020 um), check-vt (SLVT 22.9% base, 22.1% reduced), scan-sim,
x-sim and check-cases pass. check-floorplan passes on the base
and fails on the reduced outline's middle band alone (62.4% against 60%,
listed).

Sign-off
--------

Sign-off ran in the same checkout on commit 0122264 (documents added to
e85b3b9), ``make OUTLINE=... signoff-run``. The base ran from 06:13 to 08:07
UTC::

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing is open on the four pending M4 items at the maps' pin faces (368
shorts, 151 spacing, 36 corner spacing, 2 end-of-line keep-outs). From its
report:

- setup: func +21.7 ps SS (``e_state`` to ``e_behind``, the fetch choice),
  +146.1 ps TT, +176.6 ps FF; scan_shift +6,185.3 ps SS
- hold: +21.5 ps SS, +11.9 ps TT, +5.9 ps FF (a pool bank's write data, an
  SRAM whose timing view is typical only)
- worst slew 263.5 ps against 320 ps; IR drop 1.38% on VDD, 1.52% on VSS;
  port skew 17.0 ps at ``clk``
- mutants: survivors 0, 21, 92, 102 and 109, as in run r45

Two attempts to run the reduced outline's sign-off beside the base's were
stopped by a memory watch when free memory fell under 4 GB (06:48 and
07:05). Its whole run went from 08:09 to 09:56 UTC, alone::

    SIGNOFF OPEN dps_slice_shrink (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

Routing is open on the same four M4 items. Setup func +19.8 ps SS (into a
queue's entry count, the fetch choice), +122.8 ps TT, +162.7 ps FF,
scan_shift +6,292.6 ps SS; hold +19.4 ps SS, +6.5 ps FF (the head table's
write data); worst slew 260.4 ps; IR 1.25% on VDD, 1.18% on VSS; port skew
15.7 ps; mutant survivors as on the base.

Not done
--------

- The fetch choice of 627df3b and 00eb156 is not laid out; the rate at the
  reset codeword size stays a listed miss (``rate_codeword``). A first try at
  choosing every request but the replacement a cycle ahead, on a branch of
  00eb156, fell to 0.96 to 0.98 decisions per edge at 64-byte packets and
  was dropped.
- No single ``make signoff``; sign-off runs and own checks ran as separate
  make targets.
- ``make mutant-proofs`` ran on the filler of this RTL (unchanged since
  d63bf05) on commit 627df3b, not again on e85b3b9.
- Cells remain over the 100,000 ceiling, and utilization and the reduced
  middle band over their limits (listed).
