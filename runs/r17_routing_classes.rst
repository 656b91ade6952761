r17: routing, DRC and LVS by class
==================================

Both outlines were laid out again from the frozen netlist with the flow of
commit 1bda9f8 and judged by sign-off's routing, LVS and DRC checks, with the
configuration of that commit and the pending list of the commit that adds
this record. Placement and global routing came out exactly as in r15 (the same
slack at placement and the same overflow log), so every change below lies in
the power grid's rail ends and in the two routing stages. We took each class
of r15's markers apart in the database, found its cause and fixed it there.

M1 corner spacing and the V0 width rule
---------------------------------------

The router put V1 access vias beside the cells' M1 pin fingers rather than on
them. On an ``HB4xp67`` the middle finger of pin ``A`` sits 0.135 um above the
row and the nearest M2 track at 0.153 um, so the via pad, 22 nm tall, stood
20 nm above the finger, and its corner lay 7 nm below and 17 nm beside the
upper finger (the rule asks 18 nm). The V0.M1.AUX.3 marker at (41.80, 80.59) um
is the same habit on M1 wires: ``net7345`` used pin ``B`` of an ``OR2x2`` as a
bridge, with an M1 wire from 80.568 to 80.658 um across the pin's arm, which
widened the metal around the arm's V0.

Both routing stages now keep access vias on M1 inside the pins (commit
2f9732d). On the global routes of r15 that alone took the base outline's M1
markers from 21 to 0. The DRC deck, on the windows that sign-off draws by
default as in r15, finds no V0 marker on either outline.

Vias at the table faces
-----------------------

Since r10 moved the tail table 13 nm east, its pins (x 173.304 to 173.328 um)
lie midway between the M5 tracks at 173.292 and 173.340 um. Every pin took its
via on the track just outside the face, and a net that could not climb there
(the M6 straps cover some pins) left by a one-pitch jog, which put two of its
own V4 or V5 cuts 24 nm apart. ``net5933`` at 23.10 um is the V4.S marker of
the DRC deck. The routed stage now blocks that track along any macro face that
no M5 track crosses, which is the tail table's and bank 7's (commit f903d20).
The pins are then reached along M4, as at the head table, and no marker is
left at either face.

The head table's V4 and V5 markers and the V5 pair at the map face
(``net8317``) showed no cause of their own. They went with the routes of the
mending below, as did the M2 and M3 spacing markers at the edges of banks 7,
11 and 12. The bank 12 marker (a V2 pad of ``net10373`` 17 nm from the bank's
M2 obstruction) came back in most full routes that we tried.

The ECO's short
---------------

The ECO's incremental route lays the nets that the hold cells changed among
the kept wires, and can cross one. In r15 the new M6 wire of
``u_cutter._02832_`` ran over a kept 128 nm M6 jog of ``u_queue_mgr._00866_``
at the tail table, and on the reduced outline ``net5952`` ran over
``net11194``, with a same-net V6 pair 32 nm apart at (171.02, 41.26) um,
which is the deck's V6.S marker. The router's own rounds do not undo such a
crossing.

Both routing stages now route again every signal net within reach of a marker
or an open away from the maps (commit 8f836c0). The reach starts at 5 um and
grows until 3% of the nets are taken, because a route of a few nets on a routed
block leaves some 5,000 M1 markers on pins that it never touched:

================================  ==========================
nets routed again                 router markers after
================================  ==========================
2 (the marked nets)               5,215
400 (all within 1 um of them)     6,440
2,773 (all within 5 um of them)   398, as many as the maps'
                                  and the rail end's, no open
================================  ==========================

These probes started from a route of r15's global routes with 400 or 401
markers, and their layouts were not kept.

In this run the base ECO's incremental route left a short on M5 and three
cut-spacing markers (two on V5, one on V4), and one round over 3,076 nets
cleared them. The reduced outline's ECO route was clean at once. Destroying
the 173 map nets as well, which are the only nets whose pins have no access
point, did not prevent the 5,000 markers.

Opens of the routed stage
-------------------------

The router's last pass leaves a few opens that its checker counts but does
not mark: 5 on the base outline in r15 and 3 on M1 in this run (in a probe of
the same flow they were ``u_regs._0804_``, ``net3990`` and ``net4176``). In
r15 the ECO happened to route those nets again. A sign-off LVS run on an
intermediate layout of this work that still held one of them found it::

    fail opens: 1 of 81865 nets open: net4176 (u_cutter.u_head_table._0673_/B2 on M1 at 155.223 64.953 um does not reach rebuffer4177/A)

The mending takes opens from the route's own report, and one round over 5,052
nets left none.

The rail end at map0
--------------------

The rows between the maps start on the site grid, 24 nm east of map0, and the
top VSS rail ended there, inside the 31 nm that an M2 line end keeps clear ahead
of a corner (``LEF58_EOLKEEPOUT``). Rail ends that near a macro's corner are now
cut back to 32 nm after ``pdngen`` (commit 1bda9f8), which moves one rail in each
outline.

The map pin faces
-----------------

The 397 markers at the maps' pin faces stay, and we found no legal access. The
pins have no access point for the router at all (184 of 184). A via onto a
24 nm pin brings an M4 enclosure of 11 nm past the cut on both sides along M4,
both from M5 and from M3, and an M4 shape of minimum width needs 83 nm of
length, so every shape that reaches a pin lies partly in the obstruction.
Sign-off's opens item passes, so every map net is connected.

Counts
------

Router markers by class, from the router's checker at the end of each stage
(``10_droute.drc.rpt``, ``11_eco.drc.rpt``, ``12_final.drc.rpt``). Opens are
those of the router's wiring check.

====================================  ===========  ===========  ===========  ===========
class                                 r15 base     r17 base     r15 reduced  r17 reduced
====================================  ===========  ===========  ===========  ===========
M1 corner spacing, final              20           0            25           0
vias at table and map faces, final    7            0            0            0
macro edge spacing, final             3            0            0            0
short and V6 after the ECO, final     1            0            2            0
rail end at map0's corner, final      1            0            1            0
map pin faces, final                  397          397          397          397
total, final                          429          397          425          397
total, routed stage                   427          397          423          397
opens, routed stage                   5            0            1            0
====================================  ===========  ===========  ===========  ===========

Timing moved little. The ECO added 1,427 hold buffers on the base (1,887 in
r15) and 1,824 on the reduced outline.

==========================  =============  =============  =============  =============
figure (flow's final)       r15 base       r17 base       r15 reduced    r17 reduced
==========================  =============  =============  =============  =============
setup WNS, SS               +58.8 ps       +59.3 ps       +43.5 ps       +44.8 ps
hold WNS, SS / FF           +20.2 / +7.1   +25.5 / +8.1   +24.8 / +8.3   +26.0 / +8.1
cells, final                80,135         79,719         79,103         79,143
utilization, final          47.9%          47.8%          53.2%          53.3%
==========================  =============  =============  =============  =============

Sign-off
--------

``signoff run ... --only routing,lvs`` and ``--only drc`` on each outline, one
run at a time. The base runs were made before the pending list lost its rows
for LVS shorts and DRC, so their only failures are those rows, which nothing
failed under. Lines of the base runs::

    FAIL  lvs          7 of 8 items passed, 395 s
            fail pending/shorts: nothing fails under the pending row dps_slice*:lvs:shorts: remove the row
    OPEN  routing      4 of 8 items passed, 1132 s
            fail rules/Corner_Spacing/M4: 36 ... VDD and clknet_macro_19 at 2.430 110.916 um ...
            fail rules/Lef58EolKeepOut/M4: 2 ... inst:u_classifier.u_map0.u_mem and u_classifier._0332_ at 167.161 110.880 um ...
            fail rules/Metal_Spacing/M4: 151 ... VDD and clknet_macro_18 at 351.900 110.916 um ...
            fail rules/Short/M4: 369 ... clknet_macro_18 and inst:u_classifier.u_map1.u_mem at 351.834 110.892 um ...
    FAIL  drc          3 of 4 items passed, 1013 s
            fail pending/*: nothing fails under the pending row dps_slice*:drc: remove the row
            note: the deck ran on 101 of the die's 504 windows; --seed draws others

Lines of the reduced outline's runs::

    PASS  lvs          7 of 7 items passed, 277 s
    OPEN  routing      4 of 8 items passed, 799 s
            fail rules/Corner_Spacing/M4: 36 ... VDD and clknet_macro_19 at 2.430 110.916 um ...
            fail rules/Lef58EolKeepOut/M4: 2 ... inst:u_classifier.u_map0.u_mem and u_classifier._0332_ at 167.161 110.880 um ...
            fail rules/Metal_Spacing/M4: 151 ... VDD and clknet_macro_18 at 351.900 110.916 um ...
            fail rules/Short/M4: 370 ... clknet_macro_18 and inst:u_classifier.u_map1.u_mem at 351.834 110.892 um ...
    PASS  drc          3 of 3 items passed, 895 s
            note: the deck ran on 94 of the die's 468 windows; --seed draws others

Sign-off counts the shorts at the map faces by its own pairs (369 and 370
against the router's 184). Its routing items for opens, shorts and wires
inside the die and the top layer pass on both outlines.

Not run
-------

These layouts have had no whole sign-off run, and no check besides routing,
LVS and DRC (slack, corners, the constraint checks, IR drop and the gate-level
runs among them). The hand-off views and ``make ci`` were not run again. DRC
ran on the windows that sign-off draws by default (101 of 504 on the base, 94
of 468 on the reduced outline), not on the whole die, and no other seed was
tried. The tail table still lies with its pins between M5 tracks: moving it so
that a track crosses its pins, as the head table's are crossed, belongs to the
floorplan, which is being reworked, and would make the blocked track needless.
