r25: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 26d1f37, with ``build/``
empty. That commit carries the layout flow of r24, the pending list that
follows it, and a ``make signoff`` that started the base's whole sign-off
beside the reduced outline's layout and sign-off, six cores each.

Rebuild
-------

Synthesis and both layouts came out equal to those of r24: the synthesized
netlist and both final DEFs have the same checksums. The views of both
outlines passed their check, and so did every own check::

    PASS kept pins
    PASS base outline: 0 failures
    PASS shrink outline: 0 failures
    PASS SLVT share 19.8% within 32%
    PASS SLVT share 20.4% within 32%
    chain 0: PASS, 2697 stages on clk, 2761 bits        (and the other seven, each outline)
    PASS case moved_pin, pin_in_strip, moved_lef_pin, scan_cut, scan_swap

The four-state reset run passed on both netlists.

Memory
------

The base's sign-off was stopped by the kernel after 29 minutes for lack of
memory. Beside it ran the reduced outline's layout, the reduced outline's
sign-off, and two runs of ``--only drc,lvs`` on the same layouts; the
sign-off's own process held 7.7 GB when it was stopped, and each of its
timing sessions up to 6 GB. The reduced outline's run was stopped by hand,
and ``make signoff`` ended with ``failed: shrink:signoff base:signoff``.

Both whole runs were then made again in the same checkout, the base at six
cores and, 27 minutes later, the reduced outline at three cores beside it,
with the reduced outline's processes first in line for the kernel's
out-of-memory kill. ``make
signoff`` now runs the two one after the other at eight cores (commit
9bc4022).

Base
----

``SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing``. Every
check but routing passed, and routing failed only on the maps' pin faces,
which the pending list holds (design review row L1)::

    OPEN  routing      4 of 8 items passed, 3756 s
            fail rules/Short/M4: 368 ... clknet_macro_18 and inst:u_classifier.u_map1.u_mem at 427.578 87.660 um ...
    PASS  drc          3 of 3 items passed, 4262 s
    PASS  exceptions   3 of 3 items passed, 11162 s
    PASS  constrained  19 of 19 items passed, 11162 s
    PASS  clocks       16 of 16 items passed, 11162 s
    PASS  sdc          21 of 21 items passed, 11162 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The constraint audit of the slow corner ran 2 hours 24 minutes, from 42
minutes into the run to its end, beside the reduced outline's run.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +67.1        +269.3       +201.5
func, hold               +21.4        +7.5         +11.9
scan_shift, setup        +6,435.0     +6,656.8     +6,576.9
scan_shift, hold         +21.4        +7.5         +11.9
=======================  ===========  ===========  ===========

Clock latency 425 ps, skew 28.6 ps, port skew 15.4 ps, clock slew 29.6 ps.
IR drop 1.25% on ``VDD`` and 1.23% on ``VSS``. Power 105.5 mW. The mutant
check of this run used the bench of commit 26d1f37 and caught 26 of 30 and
17 of 20, as in r20; the bench of r26 came later.

Reduced outline
---------------

The reduced outline's run failed its electrical check, and every other check
that had ended passed, routing aside, which failed on the maps' pin faces
alone as on the base::

    FAIL  electrical   12 of 13 items passed, 3646 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: cap_data[0], cap_data[1], cap_data[2]

In the reduced outline's placed database ``cap_data[0]`` to ``cap_data[2]``
already drove an AO32 cell of the filler each, while ``cap_data[3]`` kept its
input buffer. The base's setup repair had replaced those buffers with buffers
of its own, and the reduced outline's, which swaps no pins, had not. Keeping
every buffer in its repair (commit e4d4f5a) cost too much setup: -62.6 ps at
global routing with 784 failing ends. The ECO now puts a BUFx2 behind every
read input port that drives no buffer (commit cd7a62f). The base has no such
port, and its final DEF at that commit equals the one signed off here. The
reduced outline gained exactly the three buffers::

    Before the ECO: 0 setup ends, 0 hold ends, 145 port ends within the margin, 0 limit violations and 3 inputs without a buffer
    Buffer put back behind input cap_data[0]

Its layout keeps 397 router markers at the maps, setup +11.9 ps and hold
+23.0 / +7.4 ps at SS / FF in the flow's final report, 95,684 cells, and
passes sign-off's electrical check and frozen item at commit cd7a62f::

    PASS  frozen       1 of 1 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 6301 s

That run of ``--only electrical,frozen`` had one core beside the two whole
runs, which is why electrical took 105 minutes.

The reduced outline's constraint audit of ``func`` at SS ran 2 hours 25
minutes, and that of ``scan_shift`` started only when it ended, since the run
had three cores. The run was stopped at landing, before that audit ended,
so it gave no verdict line and wrote no row to ``runs/signoff.csv``.

The slack check of the reduced outline's run (layout of r24) read these
worst slacks:

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +23.3        +262.2       +194.8
func, hold               +22.9        +7.2         +12.7
scan_shift, setup        +6,418.4     +6,639.0     +6,560.6
scan_shift, hold         +22.9        +7.2         +12.7
=======================  ===========  ===========  ===========

IR drop 1.52% on ``VDD`` and 1.23% on ``VSS``.

The raw results of the sampled DRC windows of the reduced outline (a run of
``--only drc,lvs`` that was stopped) held six M1.A.1 markers, each a V1 pad
cut off from its wire at a window's edge; the merged M1 shape there is
1,044 nm2, over the 504 of the rule. Sign-off's drc check of the reduced
outline passed in the whole run.
