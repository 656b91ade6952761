r14: a 20 ps hold margin on port paths
======================================

The whole sign-off of r12 read the worst hold at FF as +0.2 ps on the port
path from ``desc_data[41]``, where the ECO, timing both corners in one
session, had left at least 12 ps. Port paths now get 20 ps in the ECO.
Both outlines were laid out again from commit 20b2205.

==============================  =============  =============
figure                          r14 base       r14 reduced
==============================  =============  =============
port ends within 20 ps (FF)     183            137
delay cells added by hand       70             135
setup WNS, SS, placed           -117.5 ps      -72.4 ps
setup WNS, SS, final            +41.8 ps       +88.8 ps
hold WNS, SS / FF, final        +24.0 / +8.0   +22.0 / +8.1
router markers, final           421            424
shorts away from the maps       0              0
cells                           80,321         79,625
==============================  =============  =============

The placed setup WNS (ideal clocks, before the tree) had fallen below the
5% of the period that placement must meet, -56 ps, since routability-driven
placement spreads the pool's and the cutter's logic and leaves some weak
drivers on long wires (a NOR2xp33 and an AO331x1 of the pool, 147 and
128 ps). Sign-off of these layouts was started and stopped after three
minutes for the fix of r15.
