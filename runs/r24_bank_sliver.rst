r24: the sliver above the pool row
==================================

The base layout of r22 kept three router markers away from the maps' pin
faces. Two were metal spacing markers between a signal wire and the top edge
of a bank (M3 at bank 11, 299.92 42.55 um, and M1 at bank 12, 315.86 42.55
um), the third a V5 pair of one net at the east map's face.

Cause
-----

A bank is 42 um high, which is no whole number of 0.27 um rows. The banks
stand 12 nm above the core's bottom edge, so their top edge is at 42.552 um
and the first row above them starts at 42.660 um. The router used the
0.108 um between them for M1 and M3 ends and M2 jogs, within spacing of the
banks' obstruction::

    Metal Spacing | net:u_pool._03128_ inst:u_pool.bank\[12\].u_bank.u_mem | 313.2720, 42.5520 313.2900, 42.5650 M3

The routed stage's four mending rounds rerouted the same 4,240 nets and left
that marker, and the ECO's rounds moved it to banks 11 and 12. The V5 pair
came from the last ECO round: the map's pin wd_in[35] lies on M5 track
395.388 um, which the router does not take below the end of the grid's M5
strap 84 nm to the west (86.693 um), so the net left the pin by a one-pitch
M6 jog to track 395.436 um, whose two V5 cuts stand 24 nm apart. The six map
pins that sit this close to a strap all leave by a jog.

Fix
---

* The routed stage blocks M1 to M3 over every macro's top edge that lies less
  than a row below the first row, from the edge to 36 nm short of the row
  (commits 8bce10e and 83a7824). The first try ran the blockage up to the
  rail's edge, and the router marked 88 shorts between it and VSS (the M1 and
  M2 rails, and the grid's 34 nm M3 pads on them), one set above each macro.
* After the ECO's mending rounds, a net with a cut spacing marker between its
  own cuts is routed again once with the metal above kept out around the
  marker. Neither outline had such a marker in this run, so the step was not
  exercised.

Results
-------

Layouts of commit 83a7824, flow's final reports (setup and hold at SS, hold
also at FF):

=================================  ==============  ==============
figure                             base            reduced
=================================  ==============  ==============
router markers, routed stage       397             397
router markers, final              397             397
markers away from the maps         0               0
setup WNS, SS, final (ps)          +55.4           +11.9
hold WNS, SS / FF, final (ps)      +22.8 / +7.8    +23.0 / +7.4
cells, final                       94,268          95,681
cell area, final (um2)             14,686          14,745
utilization, final                 53.4%           60.1%
middle band, placed                52.7%           57.6%
SLVT share                         19.8%           20.4%
=================================  ==============  ==============

The markers left are the maps' 397 on M4 (Short 184, Metal_Spacing 151,
Corner_Spacing 36, end-of-line spacing 24, Lef58EolKeepOut 2), design review
row L1. The base's routed stage needed no mending round, and its ECO one.
Stages up to global routing were unchanged, so placement, the tree and the
global routes equal those of r22.
