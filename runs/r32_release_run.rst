r32: make signoff of the rate fix
=================================

``make signoff`` ran once in a fresh clone of commit a06c80f, with
``build/`` an empty folder, from 19:37:37 UTC. That commit holds the RTL
frozen again with the rate fix of r31 and runs the two whole sign-offs one
after the other.

Rebuild
-------

Synthesis took 15 s (78,111 cells, 11,691 um2). The base reached GDS and its
views at 19:42, the reduced outline at 19:54. Both final DEFs are byte-equal
to those of a build of the same RTL made beside it at commit 7b0c444 (base
MD5 a6e00c88..., reduced caec24ca...), and both views checks passed.

==========================  ================  ================
flow's final report         base              reduced
==========================  ================  ================
setup, SS (ps)              +53.8             +4.8
hold, SS / FF (ps)          +24.6 / +6.5      +22.4 / +6.6
router markers              397               397
overflow (reserve)          0 (281)           0 (2,340)
cells                       96,094            96,816
cell area (um2)             14,880.5          15,004.0
utilization, before place   48.6%             56.7%
utilization, placed / final 51.2% / 54.1%     57.6% / 61.2%
middle band, placed         55.7%             57.6%
SLVT share                  20.2%             21.3%
==========================  ================  ================

Every router marker of both outlines lies on M4 at the maps' pin faces
(y 87.6 to 87.7 um). The reduced outline's global route uses the reserve on
2,340 gcell edges against 1,277 before the fix, and still routes to the same
397 markers.

Base
----

``signoff run signoff/dps_slice.toml -j 7 --record`` ran from 19:54:07 to
21:43:46 UTC (1 hour 50 minutes) and ended::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing failed only on the maps' pin-face markers on M4 (Short 368,
Metal_Spacing 151, Corner_Spacing 36, Lef58EolKeepOut 2), the row of the
pending list (design review row L1). The constraint audit ended 6,566 s into
the run. The mutant check caught 30 of 30 in the draw of all modules and 16
of 20 in the control draw. Its new survivor, mutant 108 of the queue
manager's spill write, came with the allocation order of the rate fix and
got a test afterwards (run record r33). Bench decision and enqueue rates
are 1 with the workload at 16 busy queues a channel.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +67.5        +279.4       +220.0
func, hold               +24.2        +4.1         +13.5
scan_shift, setup        +6,477.9     +6,672.9     +6,603.9
scan_shift, hold         +24.2        +4.1         +13.5
=======================  ===========  ===========  ===========

The worst hold at FF, +4.1 ps, ends at a bank's write data pin
(``u_pool.bank[15].u_bank.u_mem/wd_in[28]``), and the worst setup at SS runs
inside the cutter. Clock latency 392 ps, skew 26.4 ps, port skew 12.2 ps,
clock slew 34.9 ps. IR drop 1.45% on ``VDD`` and 1.41% on ``VSS``. Power
105.6 mW. Cell area 14,880 um2 on 96,094 placed cells, wire length
1,001,270 um.

Reduced outline
---------------

``signoff run signoff/dps_slice_shrink.toml -j 7 --record`` ran from
21:43:46 to 22:53:14 UTC (1 hour 9 minutes) and ended::

    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Routing failed on the same map-face markers as the base's, and nothing
else. The frozen item passed, and the constraint audit ended 4,154 s into
the run. The mutant check gave the base's counts (30 of 30, 16 of 20 with
survivor 108).

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +11.7        +261.6       +190.6
func, hold               +22.9        +6.2         +12.8
scan_shift, setup        +6,463.3     +6,646.0     +6,579.5
scan_shift, hold         +22.9        +6.2         +12.8
=======================  ===========  ===========  ===========

Clock latency 404 ps, skew 33.7 ps, port skew 19.7 ps, clock slew 32.2 ps.
IR drop 1.68% on ``VDD`` and 1.18% on ``VSS``. Power 106.1 mW. Cell area
15,004 um2 on 96,816 placed cells, wire length 1,103,640 um.

Record wrote 17 figures for each outline to ``runs/signoff.csv``, which is
committed from this run.

Own checks
----------

``make compare-pins`` passed (318 kept pins, 98 south pins moved up
7.020 um). On each outline the floorplan check, the SLVT check, the scan
shift through all eight chains, the unknowns after reset and every failing
case of ``make check-cases`` passed. The target ended at 22:56:06 UTC::

    make signoff: both sign-off runs without a failure, every own check passed

The whole ``make signoff`` took 3 hours 18 minutes, against about 6 hours
40 minutes estimated for two runs in sequence in r27, because a whole run
alone no longer waits behind another for memory.

Found after the run: the stream load of r34 misses the decision rate on
this RTL, and mutant 108 of the control draw got its test in r33. Neither
changes this run's verdicts.
