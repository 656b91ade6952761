r02: placement of both outlines
===============================

The netlist of r01 (CHANNELS = 6, 67,130 cells) was taken through floorplan,
scan swap, power grid, global placement, scan stitch and placement repair in
both outlines, at the slow corner with ideal clocks, scan flops and clock
gates in, 5% derates and the specification's uncertainties. Flow scripts and
RTL are those of commit 6d27c2b.

=================  ===================  ===================
figure             base                 reduced
=================  ===================  ===================
core (um)          353.214 x 130.140    353.214 x 122.040
utilization        44.1% before place,  50.9% after place
                   45.6% after
placed cells       74,403               74,141
setup WNS / TNS    +8.6 ps / 0          -14.2 ps / -260 ps
hold WNS           -74.7 ps             -75.1 ps
south band         39.1%                43.0%
middle band        48.0%                54.2%
north band         42.7%                41.8%
=================  ===================  ===================

Lines from the placement reports::

    outline base, constraints func.sdc, slow corner, ideal clocks, wires estimated from placement
    setup WNS 8.6 ps  TNS 0.0 ps
    band middle y  42.660 to 109.620 um  cells 11330.4 um2  free rows 23585.7 um2  density 48.0%

    outline shrink, constraints func.sdc, slow corner, ideal clocks, wires estimated from placement
    setup WNS -14.2 ps  TNS -260.3 ps
    band middle y  50.760 to 109.620 um  cells 11233.0 um2  free rows 20732.6 um2  density 54.2%

Placed setup slack meets the trial's bar of 5% of the period (-56 ps) in both
outlines. Hold misses are expected before the clock tree, which is where they
are repaired. The reduced outline's middle band is at 54%, under the plan's
60% (R11). The strip removed from the south is 8.64 um, 6.6% of the base die,
because it is rounded up to whole row pairs so that rails line up.

Both outlines pass the floorplan check on the placed DEF (utilization, halos
on pin faces, bands, map and bank orientation, keep-outs, pin sides, no north,
east or west pin in the bottom 6%, eight chains with 2,543 or 2,544 clk flops
in chains 0 to 6 and 89 hclk flops in chain 7, signal layers M1 to M7).

The picture of the base placement is ``base_placed.png`` and that of the
reduced outline ``shrink_placed.png``, both scaled down from the flow's own
pictures.

What was not run: timing at the fast corner, and any check with a built clock
tree. On the global-placement DEF the floorplan check reports 624 cells inside
halos, as expected before legalization, so CI runs it on the placed DEF.
