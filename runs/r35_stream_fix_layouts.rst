r35: layouts of the filler fix
==============================

The filler change of r34 (commit afd82cd) removes the skipped turn under a
stream. We laid out both outlines from it with ``make OUTLINE=base gds
views`` and ``make OUTLINE=shrink gds views`` at commit 736aba5, whose RTL,
constraints and flow equal those of the merged head, beside the reduced
outline's whole sign-off of r32. Both reached GDS and views in 23 minutes,
and both views checks passed. No sign-off check was run on them.

==========================  ================  ================  ================
flow's final report         base, a06c80f     base, 736aba5     reduced, 736aba5
==========================  ================  ================  ================
setup, SS (ps)              +53.8             +46.2             -1.8 (3 ends)
hold, SS / FF (ps)          +24.6 / +6.5      +22.1 / +5.9      +21.3 / +7.3
router markers              397               397               397
overflow (reserve)          0 (281)           0 (437)           0 (1,968)
cells                       96,094            96,827            99,427
cell area (um2)             14,880.5          14,840.4          15,037.8
utilization, before place   48.6%             48.5%             56.6%
middle band, placed         55.7%             55.4%             59.7%
SLVT share                  20.2%             21.4%             26.4%
==========================  ================  ================  ================

The reduced outline of a06c80f gave +4.8 ps, 96,816 cells and an SLVT
share of 21.3% in r32.

Every router marker lies on M4 at the maps' pin faces, and ``make
compare-pins``, the floorplan check and the SLVT check pass on both
outlines. The reduced outline misses setup at SS by 1.8 ps on three
endpoints, ``u_cutter.e_behind[9]``, ``[18]`` and ``[21]``, the same
register group as the base's worst path (``u_cutter.e_state`` to
``u_cutter.e_behind``). The filler change is not on these paths. Its
repair, which keeps the frozen logic, added about 2,600 cells more than in
r32 and raised the SLVT share by five points without closing them.

The models of the views give these periods (ps):

=====================================  ================  ================
model                                  base              reduced
=====================================  ================  ================
``clk`` minimum period, SS / FF        1,064.8 / 669.0   1,112.8 / 736.6
``hclk`` minimum period, SS / FF       659.2 / 378.8     706.6 / 395.7
latest clock-to-output, SS / FF        774.6 / 463.4     871.8 / 554.2
=====================================  ================  ================

Not run: any sign-off check on these layouts, the equivalence proof, and
gate-level simulation. The reduced outline's setup at SS must be closed
before its whole sign-off.
