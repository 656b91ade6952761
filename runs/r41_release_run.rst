r41: limits repaired with case analysis lifted, and make signoff of both outlines
=================================================================================

Cause of r40's slew failure
---------------------------

In r40 sign-off's electrical check failed the reduced outline on 40
scan-enable pins at 334 ps against the 320 ps limit, while the flow's final
report counted no slew violation. The layout tool's timer gives no slew to a
net that case analysis holds constant, and both modes hold ``scan_en`` and
``test_mode`` constant (``set_case_analysis`` in both constraint files). On
r40's reduced final layout, the layout tool gave ``rebuffer465/Y`` (a BUFx2
driving 39 scan-enable pins of ``u_cutter.g_queue[53..58]`` registers, a
clock gate's SE and one buffer, 52.8 fF) a slew of 0 and counted no
violation; OpenROAD's timer on the same layout and SPEF gave 335 ps at its
output and 40 violations, the pins sign-off named. With
``unset_case_analysis`` in the layout tool, it counted the same 40 pins
(339 ps worst). r40's base layout counts none that way (worst scan-enable
pin 215 ps), which is why the base passed. The tool notes record this under
Layout timer.

Change
------

Commit 51a25db repairs and counts limits with the constraints' case analysis
lifted and put back at once (``with_case_lifted`` in the flow's common
script): ``repair_design`` at placement, clock tree, global route and both
calls of the ECO, the ECO's own limit count, and every stage report's limit
count and limit report. A constraints file without case analysis, or a case
line that does not parse, stops the stage. ``make check-cases`` runs the
lift on both modes' constraints and shows it failing on those two bad
inputs (commit cfb4046).

The reduced outline's global-route report shows what the old count hid: 24
slew violations before that stage's repair, none after.

Rebuild
-------

A fresh clone of commit 51a25db with ``build/`` an empty folder: synthesis
at 10:17 UTC (78,390 cells, as r40), then both outlines to GDS and views side
by side (``make OUTLINE=base gds views`` and ``OUTLINE=shrink``). The reduced
outline was done at 10:28, the base at 10:45. Both views checks passed.

==========================  ================  ================
flow's final report         base              reduced
==========================  ================  ================
setup, SS / FF (ps)         +29.1 / +262.5    +15.2 / +238.8
hold, SS / FF (ps)          +23.0 / +7.6      +20.9 / +6.9
limit violations            0                 0
router markers              397               397
global route overflow       0 (368)           0 (1,924)
cells                       96,820            96,173
cell area (um2)             14,856.2          14,986.8
utilization, final          54.0%             61.1%
==========================  ================  ================

Overflow counts gcell edges over their real capacity in global routing's
last pass, with the edges that reach into the share held back in brackets.

Reduced outline, parts of sign-off
----------------------------------

``signoff run signoff/dps_slice_shrink.toml --only slack,electrical -j 4``
on that layout (10:29 to 10:48)::

    FAIL  electrical   13 of 14 items passed, 1164 s
            fail pending/*: nothing fails under the pending row dps_slice_shrink:electrical: remove the row
    PASS  slack        42 of 42 items passed, 1165 s

so the pending row went (commit d184131).

make signoff
------------

The clone was moved to commit d184131, which changes the pending list and
the check cases only; every layout stage found its inputs unchanged, so the
layouts above are the ones signed off. ``make signoff`` started at 10:50.

Base: ``signoff run signoff/dps_slice.toml -j 7 --record``, 10:51:06 to
12:42:42 UTC (1 hour 52 minutes)::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC passed (258 rules on 97 of the die's 484 windows), LVS passed (no short,
0 of 98,816 nets open), and routing failed only on the maps' pin-face
markers of the pending list (Short/M4 368, Metal_Spacing/M4 151,
Corner_Spacing/M4 36, Lef58EolKeepOut/M4 2; no open, no short). Mutants: 30
of 30 in the draw of all modules, 17 of 20 in the control draw (survivors 92,
103 and 109, as r40). Electrical: 0 pins over, worst slew 248 ps.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +47.6        +267.8       +204.2
func, hold               +22.8        +7.4         +12.8
scan_shift, setup        +6,484.4     +6,675.7     +6,614.7
scan_shift, hold         +22.8        +7.4         +12.8
=======================  ===========  ===========  ===========

Port skew 11.5 ps on ``clk`` at SS (limit 55.6), clock slew 29.4 ps at TT.
IR drop 1.50% on ``VDD`` and 1.19% on ``VSS``. Power 105.6 mW. Cell area
14,856 um2, wire length 991,250 um. Bench decision and enqueue rates 1,
first-segment latency 9.

Reduced outline: ``signoff run signoff/dps_slice_shrink.toml -j 7
--record``, 12:42:42 to 14:23:23 UTC (1 hour 41 minutes)::

    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Electrical passes: 0 pins over in either mode, worst slew 253 ps at SS
against 320 ps. The frozen logic item passes (0 changes), DRC passes (258
rules), LVS passes (0 shorts, 0 of 98,248 nets open), and routing fails only
on the same four classes at the maps' pin faces (368, 151, 36, 2). Mutants
as on the base.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +25.4        +246.8       +171.1
func, hold               +20.7        +6.8         +11.4
scan_shift, setup        +6,401.6     +6,645.7     +6,559.1
scan_shift, hold         +20.7        +6.8         +11.4
=======================  ===========  ===========  ===========

Port skew 16.1 ps on ``clk`` at SS. IR drop 1.25% on ``VDD`` and 1.25% on
``VSS``. Power 106.3 mW. Cell area 14,987 um2, wire length 1,049,800 um.
Bench decision and enqueue rates 1, first-segment latency 9.

Both outlines' whole runs wrote their 17 figures to ``runs/signoff.csv``.

Own checks
----------

``make signoff`` then ran ``compare-pins`` (318 kept pins, 98 south pins
moved up 7.020 um: PASS) and, on each outline, ``check-floorplan``,
``check-vt``, ``scan-sim``, ``x-sim`` and ``check-cases``, and ended at
14:26:20 UTC::

    make signoff: both sign-off runs without a failure, every own check passed

Utilization before placement 48.76% of the base core outside the macros,
middle band 54.7%; reduced 57.19%, middle band 57.7%. SLVT share 21.8% base
and 21.6% reduced.

Separate make runs beside the sign-offs in the same build folder were given
``THREADS=4`` on the make command line. The thread count is part of a
stage's recorded command, and a stage is redone when its command changes,
so they laid the layouts out again: the ``seg_valid`` case's run from 10:54
most likely redid synthesis and the base (the base's stage commands held
four threads by 13:00), the base's ``check-cases`` at 13:16 redid the
reduced outline, and a following ``compare-pins`` at the default redid
synthesis and both outlines from 13:28 to 14:01, while the reduced
outline's sign-off was running. The layout stages set their own thread
count (eight, in the flow's settings) whatever the command line says, and
synthesis at four threads gives the same netlist byte for byte as at eight.
Each sign-off reads the synthesis netlist, the final DEF and the GDS; it
exported the DEF into its own folder at its start (10:51 and 12:42), and no
relay touched the GDS (10:39 and 10:28). The relaid layouts are the ones
signed off: both final netlists equal the views' netlists byte for byte
(the base's views were copied at 13:16, the reduced outline's at 10:50),
and both final DEFs differ from sign-off's exported DEFs only in the
notation of macro halos and the order of six blockage lines. The own checks
of ``make signoff`` ran on these layouts after the relay.

``make OUTLINE=base check-cases-slow`` (commit 32d9e77) ran after the
record, from 14:50:46 to 14:51:43 UTC, and both cases failed as expected::

    PASS case two_corner: FAIL corners: clk minimum period 1081.86365 at ff, not 95% of 1081.86365 at ss or less
    PASS case seg_valid_cut: cycle 284 after release: seg_valid is unknown

The same ``seg_valid`` case run alone from 10:54 took 22 minutes, which fits
the relay of synthesis and the base that it most likely made first.

CI
--

``.ci/run`` in a clean clone of commit e1b53e4 with an empty ``HOME`` passed
in 6 minutes (14:50:46 to 14:56:56 UTC).
