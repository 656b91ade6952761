r36: setup of the reduced outline after the filler fix
=====================================================

The layouts of the filler fix (r35) left the reduced outline 1.8 ps short of
setup at SS on three endpoints of ``u_cutter.e_behind`` in the flow's final
report. This run found where the slack was lost, tried two fixes and kept
one (commit 604dd22). Each attempt was laid out with ``make OUTLINE=shrink
gds`` from the same synthesis and the same base stitched netlist, at 8
threads.

Where the slack went
--------------------

Both outlines of commit 95a94f8 were laid out again first; their flow
reports equal r35's (base +46.2 ps, reduced -1.8 ps). The reduced outline's
stages read, at SS:

==========================  ===========  ==========================================
stage                       setup (ps)   what the log shows
==========================  ===========  ==========================================
placement, ideal clocks     -22.3        sizing and buffering only (frozen logic);
                                         the repair stopped with room left
clock tree                  -13.1        36 failing ends
global route                -21.8        77 failing ends, all ``u_cutter.e_behind``
detailed route, extracted   -1.0         2 failing ends
ECO, after its setup repair +0.05        one cell sized down, margin 0
final                       -1.8         3 failing ends
==========================  ===========  ==========================================

The estimates before detailed routing are about 20 ps worse than the
extracted wires, so the path is lost in the ECO. Its setup repair stops at
+0.05 ps, because it aims at zero; its hold repair then pads 1,649 ends that
meet hold within 3 ps, and the changed nets are routed again. On the worst
path the launch clock came 0.8 ps later and two buffers of the path 1.7 ps
slower after that route, which took the path from +0.05 to -1.8 ps. The
base, with 46 ps in hand, does not feel it.

Sign-off's own timing of that same layout (``signoff run
signoff/dps_slice_shrink.toml --only slack -j 2``, 21 minutes) passed all 42
slack items with setup +2.5 ps and hold +7.0 ps. The flow's final report is
the stricter of the two here, and it is the one that the flow closes.

Attempts
--------

===  ===========================================  ==========  ===========  ==========
run  change                                       setup (ps)  limits       kept
===  ===========================================  ==========  ===========  ==========
a    the repair may spend more area on period     -36.3 at    \-           no
     (reduced outline only, at every stage)       detailed
                                                  route
b    the ECO's setup repair aims 5 ps past zero   +1.1        slew 5       no
c    as b, and slew and capacitance repaired      +0.5        0            yes
     again after it with 20% in hand
===  ===========================================  ==========  ===========  ==========

a. The placement log said that further steps of the repair cost more area
   than they gained and that the price could be raised. With the price
   raised, placement improved from -22.3 to -13.6 ps, but the clock tree
   stage fell to -30.4 ps, global routing to -61.2 ps and detailed routing to
   -36.3 ps with 48 failing ends; the extra upsizing loaded the tree and the
   nets around the path. The run was stopped in its ECO and the change
   dropped.

b. With the ECO's setup repair aiming at +5 ps, it sized 69 cells (19 up, 42
   down, 8 to another threshold) and reached +3.1 ps before routing, +1.1 ps
   at the end. Five pins on two nets of the cutter then had a slew of up to
   345 ps against the limit of 320 ps, which the estimate before routing had
   not shown, so sign-off's electrical check would have failed.

c. A second limit repair after the setup repair, with a fifth of each limit
   kept in hand, sized 63 cells and added 30 buffers. The final report of the
   reduced outline then reads setup +0.5 ps, hold +21.3 ps SS and +7.2 ps FF,
   no limit violation, 397 router markers (all at the maps' pin faces),
   99,460 cells and 15,038.9 um2. The base with the same ECO reads setup
   +46.3 ps, hold +22.1 / +5.9 ps, no limit violation, 397 markers, 96,826
   cells and 14,840.4 um2.

The reduced outline keeps only half a picosecond in the flow's report. The
repair may only size and buffer there, because pin swaps and rebuilt logic
would count as changed against the frozen base netlist, and at +3.1 ps the
ECO's sizing found no further step. Attempts b and c were laid out from
the working tree before commit 604dd22, which differs from it by one comment
line in the flow's settings. Run r38 is the release run of that commit.
