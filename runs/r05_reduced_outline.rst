r05: the reduced outline, routed
================================

The same synthesized netlist as r04 was laid out in the outline with the south
strip removed, through the same stages to GDS. Its die keeps the base frame
and starts 8.10 um higher (6.15% of the base die's 131.76 um, rounded up to
whole row pairs so that the rails line up).

=======================  ===========  ===========
figure                   base (r04)   reduced
=======================  ===========  ===========
core height              130.68 um    122.58 um
utilization, placed      45.3%        50.8%
utilization, final       47.6%        52.8%
middle band density      \-           53.5%
setup WNS, SS            +57.3 ps     +87.2 ps
hold WNS, SS / FF        +16.1 / +2.6 +16.7 / +1.3
router markers           585          574
=======================  ===========  ===========

The kept-pin comparison of the two final DEFs passes::

    318 north, east and west pins compared, 98 south pins, south edge moved up 8.100 um
    PASS kept pins

Both outlines came out of the same scripts, which place macros and pins from
the outline's height, so nothing was edited for the reduced one. Its middle
band stays under the plan's 60% (R11). The reduced outline was not yet run
through the sign-off command.
