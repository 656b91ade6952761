r42: design faults mended and laid out once, and make signoff of both outlines
==============================================================================

Seven faults found by simulation at the ports went into the RTL and the
constraints in one change, which was synthesized and laid out once on both
outlines and went through ``make signoff``.

Faults and fixes
----------------

================================  ==========  ===========================================
fault                             commit      fix
================================  ==========  ===========================================
decision rate with 16 busy        ce1245a     the cutter fetches only next packets that
queues at 1,800-byte codewords                the open codeword can reach, from the room
                                              each channel's codeword has left
weights with one busy channel     2a324ea     credits reload only when no queue that
                                              holds a packet has credit
NCP short flag after a rule 1     442166a     a codeword's NCP entry is queued by the
fill                                          pick that closes it, short set by a fill
idle symbol ended with a          e77ccc3     rule 4 reads the enqueue pipeline as it
descriptor in E0 to E3                        stands in the decision cycle
MAP_CUR write makes a change      c43f0d3     a pending profile that means no change
                                              follows the written profile
ports live at the first edge of   6c25857     five core outputs ANDed with the core
a reset                                       reset, hreadyout ORed with hresetn
reset comments in the             8c89622,    one shift-mode reset protocol, and the
constraints                       fc6ae6b     bounds cover the reset tree and the gate
================================  ==========  ===========================================

The cause of each is in its commit message. Each has a bench test (commit
ee9efc4) that failed on the RTL of commit 58c47fa and passes now. Since
commit c9beae9 they run inside the existing twelve runs, because sign-off's
design check allows twelve. Their messages on that RTL were as below. For
the weights and the map the reference model's check fired first and is
given, and for the NCP flag the model fired first and the test's own
message, which the four-state log shows after it, is given::

    rate_codeword: decision rate 0.4592 below one per cycle with 16 busy queues on each of five channels, 64-byte packets, CW_BYTES 1800
    channel 0: credits reloaded for profile 9 while profile 2 held a packet and credit 6 ...
    ncp_short: the codeword at start 1864 that rule 1 fills has an NCP entry with short 0
    end_pipeline: descriptor taken on edge r+1 of the capacity request had no segment within 40 edges, and the end entry was taken on edge r+6
    packet 01000001 of modem 88 channel 2 on profile 11, the map gives 4
    reset_edge: not low at clk edge 1 with rst_n low (fall at phase 1 of 10): desc_ready cap_ready seg_valid ncp_valid crd_valid

With the fixes (``make bench``, Verilator and the four-state simulator):

=======================================  ===============  ==============
load                                     before           after
=======================================  ===============  ==============
16 queues, 64 bytes, CW_BYTES 1800       0.4592           1.0000
16 queues, mixed, CW_BYTES 1800          0.5437           0.6175 (miss)
first 27 codewords, weights 8 and 1      14 : 13          24 : 3
300 codewords, weights 255, 0, 1         114, 103, 83     294, 3, 3
NCP entry of codeword 2 (start 1,864)    short 0          short 1
descriptor at r+1, r+2, r+3              next symbol      latency 9
=======================================  ===============  ==============

The mixed-size load at the reset codeword size stays a listed miss
(``make bench-misses``, row ``rate_codeword`` of the pending list).
Counters in a copy of the cutter showed 15 to 18 of the 24 prefetch entries
holding next packets of queues whose codeword is not open. About 10 come
from a queue that asks the pool again in the cycle its replacement arrives,
and about 5 from replacements asked on the guessed length of a packet still
on its way. Blocking the first raised the load to 0.74, but the
``spill_wait`` test then counted 12 pool fetches in a round against its 11,
and synthesis missed the clock by 163 ps, so it was not taken.

The register access wait states in the plan and the integration notes were
counted in a copy of the bench's AHB master on commit 58c47fa (runs ``regs``
and ``random`` at seed 20): registers 5 to 7 wait states, the map 7 to 10.

Synthesis and layout
--------------------

A clean checkout of commit 89c70a5 with an empty ``build/``: synthesis gave
79,977 cells and 30,518.7 um2 with the macros (78,390 cells in r41).
``make OUTLINE=base gds views`` ran from 00:56 to 01:21 UTC and
``OUTLINE=shrink`` from 01:21 to 01:49, at 8 threads each.

==========================  ================  ================
flow's final report         base              reduced
==========================  ================  ================
utilization, placement      49.6% (limit 50)  58.8%, middle
                                              band 59.2%
setup, SS / FF (ps)         +24.1 / +168.5    -57.3 / +182.1
failing setup ends, SS      0                 159
hold, SS / FF (ps)          +23.8 / +7.9      +22.1 / +6.9
limit violations            0                 1 slew, 1 cap
router markers              397               397
cells                       97,789            98,877
cell area (um2)             15,065.0          15,217.2
utilization, final          54.7%             62.1%
==========================  ================  ================

The reduced outline misses setup at SS. Its worst paths run from the
filler's cost registers (``l_cost``) through the 16 compare-and-subtract
units and the rule decision into the enables of the channels' clock gates
(``u_filler.g_chan[0].u_chan_gate.u_icg/ENA``, -57.3 ps, and channels 5 and
4) and into the channel remainders (``g_chan[3].rem_r``, -24.9 ps). The
layout tool's timer on the final database and SPEF counts the 159 failing
ends as below. The 20-bit compare alone is a ripple of full adders of about
500 ps (464 to 978 ps after the clock edge on the remainder path), because
synthesis sizes an adder's form by its own estimate, which met the clock by
18 ps.

=============================================  =====
failing ends at SS, reduced outline            count
=============================================  =====
``u_filler.g_chan[*].rem_r[*]``                79
``u_filler.l_credit[*][*]``                    24
``u_cutter.e_behind[*]`` (prefetch order)      24
``u_filler.g_chan[*].ptr_r[*]``                17
``u_filler.g_chan[*].u_chan_gate`` enables     5
``u_filler.g_chan[*].cwo_r``                   4
other filler loop registers, ``sz_sat``        6
=============================================  ===== A clock
gate's clock arrives 213 ps after the root against 418 ps at the flops
behind it, so its enable has about 200 ps less than a flop's D. The base
meets the same paths with +24.1 ps. The reduced outline keeps the base's
logic frozen, so its repair may only size and buffer, and the ECO's setup
repair stopped at -60.9 ps with 8,462 um2 of room free. A trial of that
repair with the price of area raised to 20 (``set_opt_config
-area_per_period``) in a copy of the build gave the same -57.3 ps, so it
was not taken. The fix needs a shorter filler loop (a compare built for
its real wires, or less decision logic behind it) and the cutter's order
flag path, then a new layout of both outlines, which this run did not make.

The slew and capacitance violation is ``hold28453/Y`` (495 ps against 320,
26.5 fF against 23.0): a delay cell that the ECO's hold repair put in after
its last limit repair.

make signoff
------------

A first ``make signoff`` of commit 54caf5b, from 02:10 UTC, was stopped at
02:29 after sign-off's design check failed the base on the bench's run
count (``bench/runs: 18 runs (at most 12)``). Commit c9beae9 runs the new
tests inside the existing twelve runs, and ``make signoff`` of it started
at 02:30 UTC in the same clean checkout. Every layout stage found its
inputs unchanged.

Base: ``signoff run signoff/dps_slice.toml -j 7 --record``, 02:30:30 to
04:27:54 UTC (1 hour 57 minutes)::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing failed only on the four M4 items of the pending list (Short 368,
Metal_Spacing 151, Corner_Spacing 36, Lef58EolKeepOut 2), the same counts
as r41, and passed its other four items. DRC passed (258 rules on 97 of the
die's 484 windows), LVS passed (0 shorts, 0 of 99,827 nets open), and
electrical passed (0 pins over, worst slew 257 ps against 320).

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +31.3        +251.5       +175.0
func, hold               +23.1        +7.1         +12.7
scan_shift, setup        +6,386.0     +6,655.4     +6,564.5
scan_shift, hold         +23.1        +7.1         +12.7
=======================  ===========  ===========  ===========

The worst functional setup path now starts at ``ncp_ready``
(``u_filler.ncp_entry``), and the new path from ``hresetn`` to
``hreadyout`` has +60.1 ps at SS. Port skew 7.8 ps on ``clk`` at SS (limit
55.6), clock slew 28.8 ps at TT. IR drop 1.24% on ``VDD`` and 1.20% on
``VSS``. Power 106.05 mW. Cell area 15,065 um2, wire length 1,031,700 um.
Bench decision and enqueue rates 1, first-segment latency 9.

Mutants: 30 of 30 in the draw of all modules, 16 of 20 in the control draw.
Survivors 92 and 108 (credit write enables) and 102 (channel 5 remainder)
are the ones ``make mutant-proofs`` proves to change no output (its labels
now follow this draw). Survivor 99 (``s2_valid`` stuck at 1 in entry 20's
S2 hit) does change outputs: in an idle cutter S2 still loads queue 0 and
the last flag, and only ``s2_valid`` stops an entry from taking that as a
pick. The ``prefetch_top`` test (commit 05d8b17, after this sign-off) fills
entries 0 to 21 while the cutter idles, and fails with the mutant::

    BENCH FAIL: cycle 4561: modem 2600 channel 0: packet 010004da started before packet 010004d9 finished

``signoff run signoff/dps_slice.toml --only mutants -j 4`` on that commit
(438 s, in its own output folder) caught 99, 17 of 20 in the control draw,
with 92, 102 and 108 left. No whole sign-off has run with that test.

CI
--

``.ci/run`` in a clean clone of commit c9beae9 with an empty ``HOME``
passed from 02:32:18 to 02:40:48 UTC, at low priority beside the base's
sign-off. The same in a clone of 54caf5b had failed sign-off's design check
on the bench's 18 runs, which led to c9beae9.

Slow check cases
----------------

``make OUTLINE=base check-cases-slow`` on a copy of the base layout, at
04:40 UTC with commit d477bb7, gave::

    PASS case two_corner: FAIL corners: clk minimum period 1075.66333 at ff, not 95% of 1075.66333 at ss or less
    FAIL case seg_valid_cut: the check passed

The cut fed the ``seg_valid`` flop from the port, which the new reset gate
holds at 0 in reset, so the flop was cleared and the unknowns-after-reset
simulation passed. The cut now feeds the flop from its own value ahead of
the gate, and at 04:41 both cases failed as expected::

    PASS case two_corner: FAIL corners: clk minimum period 1075.66333 at ff, not 95% of 1075.66333 at ss or less
    PASS case seg_valid_cut: cycle 284 after release: seg_valid is unknown

Reduced outline: ``signoff run signoff/dps_slice_shrink.toml -j 7
--record`` from 04:28 UTC. When this record was written at 06:00 it had
passed 21 checks (frozen logic, DRC with 258 rules, LVS, IR, mutants and
the bench among them), had routing open on the same four M4 items with the
same counts, and had failed two::

    FAIL  slack        41 of 42 items passed, 1709 s
            fail setup/func/SS: -0.063186 ns (at least 0), u_filler.l_cost[15][0]$_DFFE_PP_/QN to u_filler.g_chan[0].u_chan_gate.u_icg/ENA; 129 of 40502 endpoints miss, by 1.036 ns in all
    FAIL  electrical   5 of 13 items passed, 1704 s
            fail slew/func/SS: 1 pins over; worst hold28453/Y 0.487 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold28453/Y 25.94 fF (at most 23.04)

Its checks of constraints, exceptions, clocks and SDC, which took until
1 hour 57 minutes into the base's run, had not ended, so the run has no
verdict line here and wrote no figures to ``runs/signoff.csv``, and ``make
signoff`` did not reach its own checks (kept pins, floorplan, SLVT share,
scan shift, unknowns after reset, check cases). The session ended with
the run still going.
