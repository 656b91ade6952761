r10: the table pins and the pool row
====================================

Of the 640 router markers of r07, 397 lie on the pin faces of the two maps
and 94 on the east face of the tail table. At the tail table an M5 column
lies 1 nm inside each pin, so the router reaches the pins by a via from M5.
The via's M4 pad meets the ends of the table's own M4 supply stripes, which
stop 24 nm inside the table's edge, where its M4 obstruction leaves off. At
the head table no column crosses a pin, and the router comes in along M4
without a marker.

We moved the tail table 13 nm east, clear of the columns, and made global
placement routability-driven, since the tightest global-routing area in the
cutter read 111% of what detailed routing can fill. Port paths got a hold
margin of 12 ps in the ECO (see r11).

The table's markers went, but 91 new ones came at the 13 nm gap that the move
opened between the table and bank 7, whose obstructions had abutted. Macros
of one row have to move together.

==============================  ===========  ===========
figure                          r07          first try
==============================  ===========  ===========
router markers, routed          640          565
markers at the maps             397          397
markers at the tail table       94           0
markers at the bank 7 gap       0            91
setup WNS, SS, final            +38.6 ps     +64.8 ps
hold WNS, SS / FF, final        +9.4 / +2.8  +13.0 / +2.6
==============================  ===========  ===========

Second try
----------

The floorplan now moves the tail table together with every macro west of it,
by the 13 nm that clears the M5 columns from its pins, and the head table with
every macro east of it where its own pins need it (they did not). The table
channel narrows by 13 nm and no macro of the row leaves its neighbour.

With routability-driven placement the tightest global-routing area is 107%
(0.0% of the die above 100%, against 0.5% in r07), and 82 gcell edges exceed
the capacity that is left after the 25% held back, all with free tracks.

==============================  ===========  ===========
figure                          r07          r10
==============================  ===========  ===========
router markers, routed          640          437
router markers, final           640          444
markers at the maps             397          397
other markers, final            243          47
setup WNS, SS, final            +38.6 ps     +76.4 ps
hold WNS, SS / FF, final        +9.4 / +2.8  +14.8 / -1.6
cells                           77,782       77,873
==============================  ===========  ===========

The remaining 47 markers lie mostly in the cutter's densest cells around
(60-80, 60-75) um, as M1 corner spacing and M2 end-of-line keep-outs.

Hold at FF missed by 1.6 ps at ``u_pool.bank[14].u_bank.u_mem/wd_in[22]``.
The ECO had met it, then its incremental detailed route left 16,105 markers
and the stage routed every net again, which moved the path (see r11).

The map faces
-------------

The 397 markers at the maps cannot be removed by placement. Turned R90, a map
has its signal pins on the south face, each a 24 x 24 nm M4 square inside the
macro's M4 obstruction, which covers the whole macro. M4 takes only horizontal
wires on its tracks, and every M4 shape needs at least 0.002 um2 (83 nm of
length at the minimum width; the kit's rule deck also asks 44 nm of horizontal
width). A shape that reaches a pin therefore overlaps the obstruction beside
it, and the router's checker calls that a short with the macro. The plan
names pin access to the turned maps as a risk. A map view whose obstruction
leaves its pins open, or maps that are not turned, would remove it, and the
outline leaves no room for the second.
