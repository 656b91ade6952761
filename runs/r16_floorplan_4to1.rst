r16: the outline at 4:1
=======================

The outline of r15 was a core of 353.2 x 130.7 um (2.7:1), because the maps
set its width and the utilization its height, while the requirement asks for
a long, narrow outline of about 4:1. The locked limits now give the die an
area goal of at most 46,682 um2, the die of r15. The floorplan script fixes
the die from that goal and an aspect of 4:1: a core of 428.976 x 107.460 um
(3.99:1) in a die of 430.056 x 108.540 um (46,678 um2). The reduced outline
gives up 7.02 um (13 pairs of rows) on the south edge. The north and south
bands are set by the macros, so the middle band shrinks to 44.28 um (37.26 um
reduced) and the question is where the 75.8 um of extra width goes::

    Base core 428.976 x 107.460 um, aspect 3.992, die 430.056 x 108.540 um = 46678.3 um2 of 46682.0 allowed, utilization 44.0%
    Outline base: die 430.056 x 108.540 um from y 0.000, shrink strip 7.020 um, middle band 37.26 um in the reduced outline, centre gap 95.776 um, pool row 353.216 um from x 38.394 um

Trials
------

The first three runs came from working trees on top of commit ba8163c, before
cf782af, and differ from cf782af as the table says and in the grid and table
fixes below. Run a placed the base only. Runs b and c took the base through
global routing and placed the reduced outline, and c took the base to the
final stage.

=====  ======================================  ==========================================
run    maps                                    pool row
=====  ======================================  ==========================================
a      centred, 20 um gap, free corners north  centred, 353.2 um, as in r15
b      at the two ends, gap 95.8 um            over the whole width, channels 16.08 um
c      at the two ends, gap 95.8 um            centred, 353.2 um, as in r15
=====  ======================================  ==========================================

Runs a and c placed within 6 ps of each other (+20.8 and +26.6 ps), both
bound by the cutter's divider and the filler's carry chains, whose cells lie
within about 25 um. We keep the maps at the ends because the north band's free
rows then lie in the centre gap beside the descriptor pins and the classifier
(788 um2 of cells there against 644 um2 in a's corners), and the maps' clock
pins stay at the core's corners as before.

Run b placed at +74.3 ps but read -123.3 ps at global route before repair and
-5.9 ps after, on the pool's write bus (``u_pool.pair_wr_data``,
``u_pool.pair_wr_row``). The write buffer's issue logic sat at x = 252 to 261
um and the worst end at x = 76 um, so the bus crossed 175 um of banks, where
only M5 to M7 are free, through buffers at the bottom of the channels. In c,
with the row of r15, the same stage read +14.2 ps before repair and +32.2 ps
after.

Router markers
--------------

Run c routed with 583 markers (r15: 429). Two causes lay in the floorplan:

- 136 markers on M5 at y = 87.68 um, the maps' pin face. The lower core put
  an M6 pair of the grid (y 87.45 to 88.12 um) on the face, and its via stacks
  into the maps' M4 stripes met the pin access. The M6 offset is now 2.241 um,
  which keeps every pair at least 1.5 um from the face in both outlines.
- 32 markers at the head table's pin face (x = 218.86 um), M4 shorts and
  spacing to its VSS stripes. Its pins lay 12 nm from the first M5 column
  inside the macro, where r15 had 17 nm. The router reached them by vias at
  that column, whose M4 pads met the ends of the table's supply stripes.

Run d (commit cf782af) moved both tables to 17 nm. The head table went clean,
but the tail table took 13 markers and an M5 short between two signal nets
at its face, against two cut-spacing markers at 12 nm in run c. Run e
(commit d61430b) keeps the tail table at 12 nm and the head table at 17 nm,
which is the relation at which each was seen cleanest. It was repeated at
commit a2dc36e, which only lowers the utilization limit, and every report of
both outlines came out the same.

Results
-------

=====================================  ============  ============  ============  ============  ============  ============
figure                                 r15 base      a             b             c             d, cf782af    e, a2dc36e
=====================================  ============  ============  ============  ============  ============  ============
setup WNS, placed (ps)                 +70.4         +20.8         +74.3         +26.6         +48.3         +43.8
setup WNS, global route, before        -75.4         \-            -123.3        +14.2         -5.0          -4.8
and after repair (ps)                  +45.3                       -5.9          +32.2         +21.9         +34.1
edges over held-back capacity          56            \-            61            27            22            56
edges over real capacity               0             \-            0             0             0             0
middle band, base, placed              47.7%         53.0%         49.5%         52.1%         52.5%         52.3%
setup WNS, reduced, placed (ps)        +85.7         \-            +34.1         +5.0          +29.5         +16.5
middle band, reduced, placed           53.5%         \-            56.0%         54.6%         54.6%         55.4%
setup WNS, final (ps)                  +58.8         \-            \-            +50.0         +53.8         +66.0
hold WNS, final, SS / FF (ps)          +20.2 / +7.1  \-            \-            +23.2 / +8.3  +27.0 / +7.4  +25.8 / +8.4
router markers, final                  429           \-            \-            583           432           435
markers at the maps' pin faces         397           \-            \-            536           397           399
markers elsewhere                      32            \-            \-            47            35            36
=====================================  ============  ============  ============  ============  ============  ============

Run e is the layout of this record. Its base went to GDS, and its reduced
outline through global routing::

    outline base, constraints func.sdc, final layout, extracted parasitics
    slow setup WNS    66.0 ps  TNS       0.0 ps      0 failing ends   hold WNS    25.8 ps  TNS       0.0 ps      0 failing ends
    fast setup WNS   277.6 ps  TNS       0.0 ps      0 failing ends   hold WNS     8.4 ps  TNS       0.0 ps      0 failing ends
    router violations: 435
    cells: 80991 of 13272.5 um2, utilization 48.2% of 27526.2 um2 outside the macros

    outline shrink, constraints func.sdc, slow corner, ideal clocks, wires estimated from placement
    setup WNS 16.5 ps  TNS 0.0 ps
    core 428.976 x 100.440 um, 75252 cells of 12577.2 um2, utilization 51.3% of 24514.8 um2 outside the macros
    band middle y  49.680 to  86.940 um  cells  8825.9 um2  free rows 15940.9 um2  density 55.4%
    [INFO GRT-9010] 70 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.
    slow setup WNS    49.4 ps  TNS       0.0 ps      0 failing ends   hold WNS     9.5 ps  TNS       0.0 ps      0 failing ends

Of the base's 435 markers, 397 are the M4 markers at the maps' pin faces of
design review row L1, as in r15, and 2 are M1 corner spacing there. The
detailed route left 418 markers and no short away from the maps. The ECO's
incremental route added 16 markers in ``u_regs`` at (173.3 to 173.9, 72.7 to
73.3) um, among them an M3 short between ``u_regs._0596_`` and ``net10590``,
which LVS will find. The rest are 13 M1 corner-spacing markers at the two ends
of the middle band, in the cutter and at the bottom of three pool channels,
and 5 cut-spacing markers at the two tables' pin faces. The global router's
tightest edges lie in the die margin below the east half of the pool row (x =
250 to 300 um, y < 0.6 um), where horizontal routes pass under the banks, and
all have free tracks.

The SLVT share of the final base netlist is 2.6% (check-vt), the kept pins of
the reduced outline match the base (318 pins kept, 98 south pins moved up
7.020 um), and the floorplan check passes on both outlines. Signal routing
stays on M1 to M7. Sign-off's size check passed on the base layout, and its
IR check read 1.70% on VDD and 1.18% on VSS::

    PASS  ir           2 of 2 items passed, 1385 s
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9

    drop/VDD: 1.6998 % (at most 3), 10.7 mV at clkbuf_0_u_pool__02560_ (212.328, 22.95)
    drop/VSS: 1.184 % (at most 3), 7.46 mV at u_cutter.u_head_table.u_mem (222.983, 25.944)

VDD is worse than r15's 1.21% because the table channel now lies midway
between two VDD stripes of M9 (x = 203.7 and 225.3 um), where r15 had one
5 um from it. An M9 offset that puts a VDD stripe over the channel would win
that back; it was not tried, since the drop is within the limit.

The utilization limit
---------------------

At 44.0% before placement the reduced middle band holds 55.4%. Taking the
band density in proportion to the cell area, it reaches 60% at 47.7%, so the
floorplan script now stops above 47%. That leaves about 7% of cell area for
later changes of the RTL. The cutter's prefetch (synthesis of commit 7ccce8d,
11,641 um2 and 18,984 flops against 10,490 um2 and 17,903) takes more: with
its scan twins it comes to about 13,350 um2, 48.5%, and would put the reduced
middle band near 61% by the same proportion. That RTL has not been laid out
in this outline, and the floorplan script would stop on it.

The floorplan check on a bad outline
------------------------------------

``tests/cases/stretch_outline.py`` moves the east edge of a placed DEF out by
24 um, with the east pins, which gives a core of 4.215:1 in a die of
49,283 um2. The check fails on it, on the die area and the aspect alone::

    python3 tests/cases/stretch_outline.py build/base/7_place.def /tmp/stretched.def
    FLOW_HOME=/opt/orfs/flow python3 scripts/check_floorplan.py build/base base /tmp/stretched.def
    FAIL die area: 49283.2 um2, goal at most 46682 um2
    FAIL aspect: base core 452.976 x 107.460 um, 4.215:1, range 3.8:1 to 4.2:1
    FAIL base outline: 2 failures

The check also found chain 6 broken in run b, where placement repair had put
a clock inverter pair (``CKINVDCx20``) on the scan path, which it did not
follow. It follows clock inverters now (commit 0d7c3a8), and chain 3 of run
e with the scan input of its 101st stage cut still fails it.

Not run
-------

The base's placed netlist is proved equal to the RTL (``make equiv``,
EQUIVALENT), and the early sign-off of its placed DEF (``make early``) passed
lock, placement, sdc, constrained and exceptions. The reduced outline was not
routed, and neither outline had its hand-off views written or its scan shift
simulated, and the reduced outline's netlist was not proved. No whole
sign-off ran; size and IR drop ran on the base layout of d61430b, which
a2dc36e reproduced. The trials a to c are not commits of their own.
