r40: make signoff of the stream fix and the M1 crossing step
============================================================

``make signoff`` ran in a fresh clone of commit a3cf415, with ``build/`` an
empty folder, from 06:10:39 UTC. That commit holds the stream fix of r39
(RTL commits 667c591 and 4022886) and the ECO's M1 crossing step (commit
04ab9b9).

Rebuild
-------

Synthesis gave 78,390 cells (77,873 in r38). The base reached GDS and its
views at 06:29, the reduced outline at 06:41. Both views checks passed. The
flow's final reports equal those of r39's layouts of e2da61c, which hold the
same RTL and flow.

==========================  ================  ================
flow's final report         base              reduced
==========================  ================  ================
setup, SS / FF (ps)         +44.3 / +258.9    +9.0 / +251.8
hold, SS / FF (ps)          +20.2 / +7.8      +21.0 / +6.9
limit violations            0                 0
router markers              397               397
cells                       96,620            97,002
cell area (um2)             14,831.2          15,045.9
utilization, final          53.9%             61.4%
==========================  ================  ================

Base
----

``signoff run signoff/dps_slice.toml -j 7 --record`` ran from 06:41 to
09:07:24 UTC (2 hours 26 minutes; the constraint audit alone ran from about
07:07 to 09:07) and ended::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC passed with no judged marker in its 97 sampled windows, LVS passed, and
routing failed only on the maps' pin-face markers of the pending list
(Short/M4 368, Metal_Spacing/M4 151, Corner_Spacing/M4 36, Lef58EolKeepOut/M4
2). The mutant check caught 30 of 30 in the draw of all modules and 17 of 20
in the control draw (survivors 92, 103 and 109). Record wrote 17 figures to
``runs/signoff.csv``.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +59.3        +270.4       +204.6
func, hold               +19.9        +7.8         +12.1
scan_shift, setup        +6,460.9     +6,678.9     +6,604.8
scan_shift, hold         +19.9        +7.8         +12.1
=======================  ===========  ===========  ===========

Clock latency 411 ps, skew 33.4 ps, port skew 12.4 ps, clock slew 29.9 ps.
IR drop 1.39% on ``VDD`` and 1.31% on ``VSS``. Power 105.4 mW. Cell area
14,831 um2 on 96,620 placed cells, wire length 980,211 um. Bench decision
and enqueue rates 1, first-segment latency 9.

Reduced outline
---------------

The reduced outline's whole run started at 09:07 and was stopped at 09:10,
because with the base's audit at two hours it could not end before the
session's landing. In its place, two runs of parts of sign-off on the same
layout:

``signoff run signoff/dps_slice_shrink.toml --only slack,electrical -j 2``
(09:05 to 09:36) and ``--only frozen,routing,lvs,ir,parasitics,corners -j 4``
(09:09 to 09:34)::

    SIGNOFF FAIL dps_slice_shrink (not signed off): 1 passed; failed: electrical; ...
    FAIL  electrical   11 of 13 items passed, 1886 s
            fail slew/func/SS: 40 pins over; worst u_cutter.g_queue[58].pool_r[6]$_SDFF_PP0_/SE 0.334 ns (at most 0.32), ...
            fail slew/scan_shift/SS: 40 pins over; ...
    SIGNOFF PARTIAL dps_slice_shrink (not signed off): 5 passed; open: routing; ...

Slack passed 42 of 42; frozen, LVS, parasitics, corners and IR drop passed,
and routing failed only on the maps' pin-face markers. The electrical
failure is new: r38's reduced outline passed it, and the flow's final report
here counts no slew violation. The 40 pins are scan-enable inputs of the
cutter's queue registers, so the scan-enable tree's last stage is the first
suspect; it was not read in this run.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +17.3        +265.6       +197.4
func, hold               +20.3        +6.9         +11.9
scan_shift, setup        +6,386.0     +6,615.5     +6,531.9
scan_shift, hold         +20.3        +6.9         +11.9
=======================  ===========  ===========  ===========

IR drop 1.39% on ``VDD`` and 1.23% on ``VSS``.

The reduced outline's DRC was checked on r39's layout of e2da61c (pass,
1,052 s), not on this rebuild. Its row in ``runs/signoff.csv`` is still
r38's.

Own checks
----------

The own checks of ``make signoff`` were run by hand on both outlines after
the base's run, since the stopped run did not reach them: ``compare-pins``
and, on each outline, ``check-floorplan``, ``check-vt``, ``scan-sim``,
``x-sim`` and ``check-cases`` all passed. Utilization 48.76% of the base
core outside the macros before placement, middle band 54.6%; reduced
57.19% and middle band 57.6%; SLVT share 21.1% and 23.3%.
