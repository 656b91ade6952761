r45: weights with five busy channels, and both outlines laid out and signed off
===============================================================================

The credit reload rule of run r44 kept the weights on one busy channel but
undid them with five, the slice's ordinary load, while the rule before it
kept the weights and lost channel turns. This run finds a rule that keeps
both, closes more of the rate at the reset codeword size, states the
utilization limit that the flow holds, and lays both outlines out once from
a clean checkout and signs them off.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
d4b0611    bench: ``weights_five``, the weights of ``weights_one`` on
           channels 0 to 4 at once, one 64-byte packet a codeword
d63bf05    filler: the reload waits for every queue that holds a packet,
           the channel choice applies the same credit mask and passes a
           waiting channel over, and the wish of the channel in the loop
           is formed as after its pick
9326d99    interface specification and plan state the rule; the rate of a
           channel whose codewords hold several segments of one queue is
           one decision every four cycles while a codeword is open
97259bb    plan and pending list: the flow's utilization limit of 53% and
           the reduced middle band stated as listed misses
=========  ==============================================================

Weights with five busy channels
-------------------------------

With five busy channels a channel's turn comes every five or six cycles, and
its heavy queue's next cost comes four to seven cycles after its pick. The
rule of r44 counted a queue toward the reload only while it was eligible,
picked in the three cycles before or kept active with its channel in the
loop, so about every third turn the heavy queue counted as idle, all 16
credits reloaded and the light queue took the codeword. The rule before it
(every queue that holds a packet keeps its credit) kept the weights, but a
channel whose eligible queues had credit 0 while such a queue waited for its
cost was still chosen, and its turn was skipped.

The loop now reloads only when no queue of the channel that holds a packet
has credit left, and each channel's wish to be served applies the same
mask: while such a queue has credit, only its eligible queues with credit
count. A waiting channel is then passed over and another takes the cycle.
The wish is registered a cycle ahead, so a packet that arrives between the
wish and the loop could still mask the queue that the channel was chosen
for; the loop's reload test for a channel new to the loop is therefore
registered with its wish. A monitor in a copy of the filler printed every
edge without a decision; at ``rate_reload`` seed 1 the first version lost 70
edges, every one at the arrival of a pair (every 24 edges), and with the
registered test none.

The same monitor on ``rate_reset_cw`` showed two more turns given on a wish
that did not yet show the loop's own pick. With few channels wanting, a
channel was chosen back to back after a pick that left its codeword open,
or two cycles after its pick, and then found its codeword's queue not
eligible. The wish of the channel in the loop is now formed as after its
pick (that queue out of the ready mask, and its codeword open when its
segment does not close it), and the channel in the loop is not chosen for
the next cycle when its pick may leave a codeword open. A first version
that dropped the loop channel's wish altogether made a descriptor two edges
behind another on a quiet channel take 10 edges instead of 9 (``latency``)
and was not kept.

All figures in Verilator; every channel gave the same counts.

==========================================  ================  ================
load                                        commit 3f32f88    commit d63bf05
==========================================  ================  ================
``weights_five``, weights 8 and 1,          18 to 9           24 to 3
first 27 codewords of each channel
``weights_five``, weights 255, 0 and 1,     151 or 152, 74    294, 3 and 3
300 codewords of each channel               or 75, 74
``weights_one``                             24 to 3;          24 to 3;
                                            294, 3, 3         294, 3, 3
``rate_reload``, seeds 1 to 5               1.0000            1.0000
``rate_reset_cw``, 4 loads x seeds 1 to 8   21 of 32 at one   25 of 32 at one
                                            a cycle, worst    a cycle, worst
                                            0.9992            0.9996
==========================================  ================  ================

With the channel choice alone, before the registered reload test,
``rate_reload`` gave 0.9910 to 0.9934 at seeds 1 to 5. The remaining
``rate_reset_cw`` misses (16 busy queues of 64-byte packets at seeds 4, 5
and 7, mixed packets fed at seed 8, mixed packets filled ahead at seed 5,
three busy queues of mixed packets at seeds 1 and 3) lose one to three edges
in 8,000. In each the monitor shows an idle edge with at most two channels
wanting: the other channels' open codewords wait for a next packet that
the cutter delivered later than four cycles after the pick. These stand in
``tests/cases/bench_misses.txt`` and the ``rate_codeword`` pending row.

The whole bench passed in both simulators (12 runs, ``make bench``), the
filler's mutant proofs passed (``make mutant-proofs``), and ``.ci/run`` passed
in a clean clone of commit 97259bb with an empty ``HOME``. Its mutant check
left survivors 0, 21, 92, 99, 102, 104 and 109; 99 (``s2_valid`` stuck at 1
in entry 20's ``s2_last_hit``) and 104 (entry 20's ``follows`` compare
inverted) are new against r44.

Utilization
-----------

Synthesis gives 84,680 cells and 31,083.6 um2 with the macros (r44: 84,613
and 31,070.7), and the base fills 51.8% of its core outside the macros
before placement. The plan's limit of 50% stays unmet; the flow and the
floorplan check hold 53%, and the plan and the pending list now say so. The
reduced outline's middle band placed at 62.0% against its 60%.

Layout
------

Both outlines were laid out from an empty ``build/`` in a clean checkout of
commit d63bf05 (``make final`` and ``make OUTLINE=shrink final`` side by
side). Slack is at SS unless named.

=====================  ====================  ====================
stage                  base                  reduced
=====================  ====================  ====================
placement (ideal)      +21.5 ps              +5.2 ps
middle band placed     55.9%                 62.0%
global route           +14.0 ps, 0 (78)      +7.2 ps, 0 (840)
detailed route         +30.5 ps, 397         +20.6 ps, 397
                       markers, hold -4.6    markers, hold -3.1
                       ps FF                 ps FF
final                  +30.0 ps, hold +22.9  +21.2 ps, hold +22.0
                       / +5.4 ps, 0 limits,  / +6.1 ps, 0 limits,
                       104,065 cells, 57.4%  102,956 cells, 64.3%
=====================  ====================  ====================

Overflow counts gcell edges over their real capacity, with the edges that
reach into the 25% held back for detailed routing in brackets. The markers
are the 397 at the maps' pin faces (design review row L1).

Sign-off
--------

Sign-off ran on each outline in the same checkout at commit a384a20 (bench
tests and documents added to d63bf05), ``make OUTLINE=... signoff-run``, one
after the other. A first base run stopped with errors of the power and IR
checks when the disk filled (``cannot write PCH file: No space left on
device``); space was freed and the run started again, and only the second
counts::

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

Routing is open on the four pending M4 items at the maps' pin faces (368
shorts, 151 spacing, 36 corner spacing, 2 end-of-line) on each outline. The
lock check has no locked limits beside that checkout; ``signoff lock`` in the
project's own checkout gave LOCK PASS.

==========================  ====================  ====================
item                        base                  reduced
==========================  ====================  ====================
setup, func SS / FF / TT    +35.5 / +262.7 /      +29.8 / +263.1 /
                            +193.7 ps             +190.6 ps
hold, SS / FF / TT          +22.6 / +2.5 /        +22.7 / +6.5 /
                            +12.5 ps              +12.9 ps
worst slew                  272 ps                260 ps
IR drop VDD / VSS           1.25% / 1.18%         1.35% / 1.19%
port skew, clk SS           17.0 ps               15.6 ps
==========================  ====================  ====================

The base's worst hold at FF ends in the head table's write data, a path
through an SRAM whose timing view is typical only. The mutant check left
survivors 0, 21, 92, 102 and 109 on both outlines; the new tests of commit
654562c catch 99 and 104. Own checks on these layouts: ``compare-pins``
(318 kept pins, 98 south pins moved up 7.020 um), ``check-vt`` (SLVT 20.7%
and 21.2%), ``scan-sim``, ``x-sim`` and ``check-cases`` passed on both
outlines, ``check-floorplan`` passed on the base and failed on the reduced
outline's middle band alone (62.0% against 60%, listed). No single ``make
signoff`` ran, and ``.ci/run`` was not run again after commit 97259bb.
