r22: the prefetch RTL at 4:1, both outlines
===========================================

The RTL with the cutter's hot-queue prefetch (commit 7ccce8d, run record r19)
was laid out in the outline of 4:1 (r16) with the routing fixes of r17 and the
reduced outline's start from the base's stitched netlist (r18). Synthesis
gives 77,564 cells and 11,641 um2 of standard cells, against 67,604 and
10,490 um2 before the change.

=========================  ==========  ==========  ====================================
unit                       cells       area um2    before the prefetch (cells / um2)
=========================  ==========  ==========  ====================================
``u_cutter``               29,434      4,494.2     22,656 / 3,650.7
``u_filler``               19,569      2,973.5     17,130 / 2,722.8
``u_queue_mgr``            7,740       1,553.9     7,763 / 1,554.6
``u_pool``                 5,468       11,991.8    5,182 / 11,973.4
others                     15,353      9,199.2     14,873 / 9,159.9
=========================  ==========  ==========  ====================================

Unit areas include the macros inside them. The die stays at the area goal, so
the base outline's utilization before placement rises from 44.0% to 48.4%,
against the 44% that the specification fixes at the outline's freeze.

The head table's pin face
-------------------------

The first layout of this RTL (commit e3d324d) routed with one marker away from
the maps, but the ECO's route and its mending rounds left 31, at the head
table's west face (x = 218.76 to 218.83 um): V4 and V5 cut spacing, M5 line
ends, an M5 and an M6 short, and an M3 short at a map's face. The mending
rounds did not converge (3, 8, 11, 5 and 31 places away from the maps). The
head table's pins run from x = 218.803 to 218.827 um and the nearest M5 track
lies at 218.796 um, so the track's metal overlaps the pins by 5 nm. The
blocking rule of r17 counted that as a track crossing the pins and left it
open, and the router put the face's vias on it, mostly outside the pins::

    M5 track at 211.212 um blocked beside the pins of u_queue_mgr.u_tail_table.u_mem
    Cut Spacing V4 218.7840 29.5920 net:u_cutter.u_head_table._0362_ net:u_cutter.u_head_table._0699_
    Short M6 218.7730 31.2320 net:u_cutter._18523_ net:u_cutter.u_head_table._0344_

At a table, a track now has to overlap the pins by half its width to count as
crossing them (commit 829d8bd). Applied to every macro, the rule also blocked
seven banks' tracks that carry the grid's M5 straps, and the router marked
each obstruction against the strap (five M5 shorts to VDD), so it applies at
the tables alone (commit 725a80b). The head table's face then routed clean::

    M5 track at 218.796 um blocked beside the pins of u_cutter.u_head_table.u_mem

Results
-------

The layouts of commit 725a80b:

====================================  ==============  ==============
figure                                base            reduced
====================================  ==============  ==============
core (um)                             428.976 x       428.976 x
                                      107.460         100.440
core aspect                           3.99:1          4.27:1
utilization before placement          48.4%           \-
utilization, placed                   50.6%           57.2%
middle band, placed                   52.7%           57.6%
setup WNS, SS, placed (ps)            +17.6           +17.8
setup WNS, SS, final (ps)             +58.3           +5.8
hold WNS, SS / FF, final (ps)         +22.8 / +7.9    +23.0 / +7.5
cells, final                          94,234          95,676
cell area, final (um2)                14,684          14,745
utilization, final                    53.3%           60.1%
SLVT share                            19.9%           20.4%
router markers, final                 400             397
====================================  ==============  ==============

Of the base's 400 markers, 397 are the M4 markers at the maps' pin faces
(design review row L1). The other three are a V5 cut spacing marker at the
east map's face (395.40, 87.62 um) and two metal spacing markers between a
wire and a bank's top edge (M3 at bank 11, 299.92 42.55 um, and M1 at bank
12, 315.86 42.55 um), in the 0.12 um between the banks' top edge and the
first row above them. The routed stage left one such marker at bank 12, which
its mending rounds repeated unchanged (the same 4,240 nets each round), and
the ECO's rounds moved it to banks 11 and 12. There is no short and no open.

A probe of the ECO stage, outside the flow, doubled the mending reach after
every round that did not lower the count, over six rounds. It routed 7,651,
26,814, 49,251 and 75,032 nets again and was left with 2, 3, 3 and 6 places
away from the maps, so these markers do not come from too small a reach. They
lie where the geometry is tight (the sliver between the banks and the first
row, and a V5 beside the east map's face), and were not mended this run.

The SLVT share rose from 2.6% (r16) to 19.9%, since the prefetch's fetch
choice lies on the cutter's longest paths (synthesis estimated 7 ps of slack
at SS).

The reduced outline's 397 markers all lie at the maps' pin faces. Its setup
slack at SS is thin, +5.8 ps, because its repair sizes and buffers without
pin swaps or rebuilt cones, so that the frozen logic stays as the base has it
(r18). Its frozen item passes (``signoff run signoff/dps_slice_shrink.toml
--only frozen``, 94 s), and its kept pins match the base::

    318 north, east and west pins compared, 98 south pins, south edge moved up 7.020 um, east and west pins above 7.020 um
    PASS kept pins

``make OUTLINE=shrink scan-sim`` shifts all eight chains of the reduced
outline's netlist (2,697 or 2,698 stages on ``clk``, 89 on ``hclk``), which
are those of the base in the same order. The floorplan check passes on both
outlines, with the reduced middle band at 57.6% of its rows.

Not run on these layouts: the reduced outline's whole sign-off. The base's
whole sign-off is run r23.
