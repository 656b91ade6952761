r15: setup repair at placement, both outlines and their sign-off
================================================================

Placement now repairs setup after legalization, ahead of the tree (commit
da96c32). Both outlines were laid out from the frozen netlist and signed off
with the configuration of commit e9b10e3.

==============================  =============  =============
figure                          r15 base       r15 reduced
==============================  =============  =============
setup WNS, SS, placed           +70.4 ps       +85.7 ps
setup WNS, SS, final            +58.8 ps       +43.5 ps
hold WNS, SS / FF, final        +20.2 / +7.1   +24.8 / +8.3
tightest global-routing area    100%           101%
edges over held-back capacity   56             126
router markers, final           429            425
markers away from the maps      32             28
shorts away from the maps       1              1
cells, placed / final           74,039 /       73,808 /
                                80,135         79,103
utilization, placed / final     45.4% / 47.9%  50.6% / 53.2%
middle band, placed             \-             53.5%
SLVT share, final               4.8%           2.4%
==============================  =============  =============

Both shorts are on M6 between two signal nets and come from the ECO's
incremental route after its hold cells: the routed stage before it had
none. The router's own mending of a routed layout did not remove them, and a
new route of the two nets in a later session kept them and added some 12,000
markers on nets that were not touched.

The repair at placement puts inverter pairs on some scan paths and on the
``scan_en`` tree. The floorplan check then found every chain broken, since it
followed buffers alone; it now follows inverters too, and a chain cut at its
100th stage still fails it. The scan shift passes on all eight chains of both
outlines (2,543 or 2,544 stages on ``clk`` and 89 on ``hclk``), the four-state
run from an unknown start finds every control output known after reset (the
readies rise 131 cycles after release), and the kept pins of the reduced
outline match the base (318 pins kept, 98 south pins moved up 8.10 um).

Sign-off
--------

``signoff run signoff/dps_slice.toml`` in full on the base layout, with six
cores, and on the reduced layout the layout checks alone (``--only
lock,size,structure,frozen,placement,grid,equiv,lvs,macros,electrical,
parasitics,slack,corners,clocks,power,ir,routing,drc``), since a whole run of
the reduced outline beside the base one ran out of memory and was stopped
by the kernel. Lines of the base run::

    PASS  equiv        6 of 6 items passed, 1632 s
    OPEN  lvs          6 of 7 items passed, 1812 s
            fail shorts: 1 shorts: u_cutter._02832_ to u_queue_mgr._00866_
    PASS  slack        42 of 42 items passed, 2755 s
    PASS  rtl          7 of 7 items passed, 2818 s
    PASS  ir           2 of 2 items passed, 3899 s
            note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 17 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 4473 s
    OPEN  routing      3 of 15 items passed, 5142 s
            fail rules/Short/M4: 370 ... clknet_macro_18 and inst:u_classifier.u_map1.u_mem at 351.834 110.892 um
            fail rules/Metal_Spacing/M4: 151 ... VDD and clknet_macro_18 at 351.900 110.916 um
            fail rules/Corner_Spacing/M1: 20 ... _00007_ at 11.296 83.597 um
            fail rules/Short/M6: 1 ... u_cutter._02832_ and u_queue_mgr._00866_ at 173.292 41.680 um
    OPEN  drc          3 of 5 items passed, 5650 s
            fail rule/V0.M1.AUX.3: 1 ... at (41.80, 80.59) in dps_slice
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (173.36, 23.10) in dps_slice
            note: the deck ran on 101 of the die's 504 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5954 s
    ERROR sdc          0 of 1 items passed, 6695 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dps_slice: run once with --record, and commit it
    figures: ... synth_cells=67584 die_area_um2=46682 core_area_um2=46158 cell_area_um2=13206 wire_length_um=7.8331e+05 power_mw=102 period_ns=1.111 setup_slack_ns=0.064959 hold_slack_ns=0.004555
    SIGNOFF FAIL dps_slice (not signed off): 21 passed; failed: clocks, sdc, constrained, exceptions, record; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

Clocks, constrained and exceptions ended with the same error as sdc: all
four read the constraint audit of func at SS, a single-threaded session that
had not finished after 60 minutes while the reduced outline's run and CI
shared the machine. The configuration now sets patience to 3, and those
checks and record stand in the pending list until a whole run passes them.

Lock, size, design, structure, placement, bench, coverage, crossings, grid,
macros, electrical, parasitics, corners and power passed too. The reduced
outline's run passed size, structure, placement, grid, equiv, electrical,
parasitics, slack and corners, found its one short in LVS, and failed its
frozen item::

    FAIL  frozen       0 of 1 items passed, 183 s
            fail logic: 17903 changes: scan_out[0] (its cell or an input differs), ... and 17898 more

It then passed power, macros and IR drop (9.4 mV, 1.50%, on VDD and
10.2 mV, 1.62%, on VSS) and found the same classes as the base in routing
(370 shorts and 151 spacing markers at the map faces, 25 M1 corner spacing
markers, its one M6 short)::

    OPEN  routing      3 of 11 items passed, 4024 s
            fail rules/Short/M6: 1 ... net11194 and net5952 at 131.036 71.888 um

Its clocks check passed (16 of 16 items, its constraint audit finished) and
DRC found three markers on its sampled windows::

    OPEN  drc          3 of 5 items passed, 5473 s
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (56.92, 60.62), (176.77, 68.72)
            fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (171.02, 41.26) in dps_slice
    SIGNOFF FAIL dps_slice_shrink (not signed off): 14 passed; failed: frozen; open: routing, drc, lvs

The V6 marker lies at the via of net5952, one of the two nets of the M6
short. A run of the base outline's clocks, sdc, constrained and exceptions
alone, with patience 3, had not finished when this record was written.

The reduced outline swaps in the scan flops and stitches its chains anew
from the frozen synthesized netlist, and the logic item allows only sizes,
buffers, inverter pairs, cloned gates and swaps of like pins, so every scan
twin counts. The row stands in the pending list (added after the run's
configuration was taken, so the run reports it as FAIL rather than OPEN).

Worst slack from the timing reports:

================  ==================  ==================
mode, corner      base setup / hold   reduced setup / hold
================  ==================  ==================
func, SS          +65.0 / +19.9 ps    +59.5 / +23.7 ps
func, FF          +282.0 / +4.6 ps    +286.6 / +7.9 ps
func, TT          +211.5 / +10.1 ps   +219.4 / +13.9 ps
scan_shift, SS    +6,496.7 / +19.9    +6,438.5 / +23.7
scan_shift, FF    +6,700.0 / +4.6     +6,668.6 / +7.9
scan_shift, TT    +6,626.5 / +10.1    +6,586.4 / +13.9
================  ==================  ==================

IR drop on the base layout: 7.6 mV (1.21%) on VDD and 8.4 mV (1.34%) on VSS.
