r38: make signoff of the filler fix
===================================

``make signoff`` ran once in a fresh clone of commit 604dd22, with
``build/`` an empty folder, from 00:30:03 UTC. That commit holds the filler
fix of r34 and the ECO's setup margin and second limit repair of r36.

Rebuild
-------

Synthesis gave 77,873 cells. The base reached GDS and its views at 00:37,
the reduced outline at 00:53. Both final DEFs are byte-equal to those of
r36's attempt c (base MD5 8e0881d8..., reduced d9ddae0d...), and both views
checks passed.

==========================  ================  ================
flow's final report         base              reduced
==========================  ================  ================
setup, SS (ps)              +46.3             +0.5
hold, SS / FF (ps)          +22.1 / +5.9      +21.3 / +7.2
limit violations            0                 0
router markers              397               397
cells                       96,826            99,460
cell area (um2)             14,840.4          15,038.9
==========================  ================  ================

Base
----

``signoff run signoff/dps_slice.toml -j 7 --record`` ran from 00:53:34 to
02:32:42 UTC (1 hour 39 minutes) and ended::

    SIGNOFF FAIL dps_slice (not signed off): 26 passed; failed: drc; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC failed on one marker of a rule that stock blocks do not break::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (331.43, 68.98) in dps_slice; stock blocks have none
    note: the deck ran on 97 of the die's 484 windows; --seed draws others

The marker lies on a V0 of ``u_filler._30801_`` (AO21x1), under an M1 wire
that the router drew for net ``u_filler._14998_`` from 68.967 to 69.075 um
at x 331.425 um, between two M1-M2 vias on that cell's pin. The cell lies
flipped at 331.344 um, so its pin A1 has a horizontal M1 arm from 331.362 to
331.439 um at y 68.976 to 68.994 um, and the V0 sits under the arm's end.
The router's vertical M1 wire, 18 nm wide at x 331.416 to 331.434 um,
crosses the arm exactly there, so the merged M1 around the V0 turns a
corner, which the kit's rule forbids. The router's own
check does not know the kit's V0 rules. The same wire stands in the layout of
commit 95a94f8 (before r36's ECO change), so it came with the netlist of the
filler fix and not with the ECO. Routing failed only on the maps' pin-face
markers of the pending list. Every other check passed, the constraint audit
ending 5,936 s into the run. The mutant check caught 30 of 30 in the draw of
all modules and 17 of 20 in the control draw (survivors 92, 103 and 109, as
in r33).

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +53.2        +281.3       +218.3
func, hold               +21.3        +4.5         +13.5
scan_shift, setup        +6,460.6     +6,681.8     +6,602.6
scan_shift, hold         +21.3        +4.5         +13.5
=======================  ===========  ===========  ===========

Clock latency 358 ps, skew 38.8 ps, port skew 14.6 ps, clock slew 25.7 ps.
IR drop 1.24% on ``VDD`` and 1.18% on ``VSS``. Power 105.2 mW. Cell area
14,840 um2 on 96,826 placed cells, wire length 974,391 um. Bench decision
and enqueue rates 1, first-segment latency 9.

Reduced outline
---------------

``signoff run signoff/dps_slice_shrink.toml -j 7 --record`` ran from
02:32:42 to 03:24:32 UTC (52 minutes) and ended::

    SIGNOFF FAIL dps_slice_shrink (not signed off): 27 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, faults, record

DRC failed on one marker of the same rule, at (243.01, 57.91) um of its GDS,
which starts at 0 0 (64.93 um in the base's frame). Routing failed only on
the maps' pin-face markers, and the frozen item passed. The mutant check
gave the base's counts.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +4.8         +257.2       +189.5
func, hold               +20.6        +7.0         +11.4
scan_shift, setup        +6,367.8     +6,635.4     +6,541.7
scan_shift, hold         +20.6        +7.0         +11.4
=======================  ===========  ===========  ===========

Clock latency 408 ps, skew 41.7 ps, port skew 16.3 ps, clock slew 41.2 ps.
IR drop 1.50% on ``VDD`` and 1.25% on ``VSS``. Power 106.9 mW. Cell area
15,039 um2 on 99,460 placed cells, wire length 1,092,263 um.

Record wrote 17 figures for each outline to ``runs/signoff.csv``, which is
committed from this run.

Own checks
----------

``make compare-pins`` passed (318 kept pins, 98 south pins moved up
7.020 um). On each outline the floorplan check, the SLVT check (21.5% base,
26.4% reduced, within 32%), the scan shift through all eight chains, the
unknowns after reset and every failing case of ``make check-cases`` passed.
The target ended at 03:27:13 UTC, after 2 hours 57 minutes::

    make signoff: failed: base:signoff shrink:signoff

No tag was made: the release stays 1.0 (commit a06c80f).

M2 to M7 for signal routing
---------------------------

Tried after the base's run, on the layouts of commit c7a295c: with signal
routing on M2 to M7 (the router then draws no M1 wire, and reaches the
cells' M1 pins by vias from M2 alone) the base gave setup +6.8 ps, hold
+23.0 / +7.9 ps and 95,142 cells in the flow's final report, with the same
397 markers at the maps' faces. The reduced outline gave -66.7 ps on 302
endpoints with three slew violations, because the dense middle band loses
the M1 jogs that its pin access used. The change was dropped.

``signoff run signoff/dps_slice.toml --only drc -j 3`` on that base layout
passed its sampled windows (97 of 484, the same draw), with no V0 marker.
Routing on M2 to M7 would therefore clear this marker on the base, but it
costs the reduced outline more than its setup slack, so the fix must keep
M1 jogs away from the cells' V0 some other way.
A fix that keeps the other routes must keep router M1 wires from crossing a
pin's M1 arm across its length where the cell has a V0, which the cells'
abstracts do not show.
