r12: the grid over the pool, and a whole sign-off
=================================================

Sign-off's IR check on the layout of r07 (commit 406b26f) read 3.43% on VDD
and 3.43% on VSS, worst at the tail table::

    FAIL  ir           0 of 2 items passed, 1780 s
            fail drop/VDD: 3.4294 % (at most 3), 21.6 mV at u_queue_mgr.u_tail_table.u_mem (169.135, 25.56)
            note: static, with ideal supplies: VDD over its 8 pin shapes on M9; VSS over its 9 pin shapes on M9

The drop rose from north to south: under 3 mV in the middle band, 6 to 9 mV
over the banks and 17 to 22 mV at the tables and at the east end, 43 um from
the last M9 strap. The power check put 51 of the block's 71 mW of instance
power into the 16 banks and the two tables (about 2.6 mW a bank and 5.0 mW
a table), which sit in the south band and took their current through one or
two thin M5 straps each and single V4 and V5 cuts of 11.8 ohm.

The pool's macro grid now has M5 straps of its own every 1.08 um over the
banks and tables, tied to the macros' M4 stripes and to the M6 straps, and M8
and M9 run at 10.8 and 21.6 um, so that an M9 pair also lies near each end
of the die.

==============================  ===============  =================================
figure                          r07 layout       r12 layout
==============================  ===============  =================================
M9 pin shapes, VDD / VSS        8 / 9            16 / 17
static drop, VDD                21.6 mV, 3.43%   9.0 mV, 1.43%
static drop, VSS                21.6 mV, 3.43%   9.8 mV, 1.55%
worst place                     tail table       a clock buffer in the table channel
==============================  ===============  =================================

Whole sign-off of the r12 layout
--------------------------------

``signoff run signoff/dps_slice.toml`` on the base layout of commit 9eb9802
(configuration of 7b1728e), with 8 cores. It was stopped after 73 minutes,
once a newer layout existed, while the constraint audits of the slow corner
were still running; clocks, sdc, constrained, exceptions, levels, goals and
faults were not reached. The lines that it printed::

    PASS  equiv        6 of 6 items passed, 1184 s
    OPEN  lvs          6 of 7 items passed, 1315 s
            fail shorts: 2 shorts: u_cutter._18517_ to u_cutter._19781_, u_cutter._07111_ to u_cutter._18652_
    FAIL  rtl          7 of 8 items passed, 1802 s
            fail pending/*: nothing fails under the pending row dps_slice*:rtl: remove the row
    FAIL  slack        42 of 43 items passed, 2178 s
            fail pending/*: nothing fails under the pending row dps_slice*:slack: remove the row
    FAIL  ir           2 of 3 items passed, 3247 s
            fail pending/*: nothing fails under the pending row dps_slice*:ir: remove the row
    OPEN  routing      3 of 16 items passed, 3921 s
    OPEN  drc          3 of 5 items passed, 4177 s
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (173.36, 20.22) in dps_slice
            fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (173.36, 20.24) in dps_slice
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4359 s

Lock, size, structure, design, placement, bench, coverage, crossings, grid,
macros, electrical, parasitics, corners, power and gatesim passed as well.
The rtl, slack and IR items failed only because their pending rows no longer
had a miss under them; the rows are gone. The mutant check ran on the bench
before r09 (27 of 30 caught).

Worst slack by mode and corner, from its timing reports:

================  ==========  ==========
mode, corner      setup (ps)  hold (ps)
================  ==========  ==========
func, SS          +86.2       +13.3
func, FF          +292.6      +0.2
scan_shift, SS    +6,499.8    +13.3
scan_shift, FF    +6,702.0    +0.2
================  ==========  ==========

The worst hold at FF is a port path, ``desc_data[41]`` to
``u_classifier.in_data[108]``, which the ECO had left with at least 12 ps in
its own session; the margin on port paths became 20 ps (r14). The two LVS
shorts lie in the cutter's densest cells, at the router's two shorts there
(r13). The routing items are the map pin faces (370 shorts and 151 spacing
markers with the maps' obstructions and supply stripes, run record r10) and
28 other markers.
