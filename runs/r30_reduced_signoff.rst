r30: whole sign-off of the reduced outline
==========================================

The reduced outline's layout had been through every sign-off check but the
constraint audit (r29). This run is its whole sign-off with ``--record``, on
a fresh clone of commit cffb257 whose ``build/`` started empty.

Rebuild
-------

``make OUTLINE=base gds views`` and ``make OUTLINE=shrink gds views`` took
13 minutes together (17:39 to 17:52 UTC). Both final DEFs are byte-equal to
the earlier builds (base MD5 7fc86c74..., reduced b4c521dc..., the layout of
commit cd7a62f), and both views checks passed.

Run
---

``signoff run signoff/dps_slice_shrink.toml -j 7 --record`` ran from
17:59:02 to 19:24:35 UTC (1 hour 26 minutes) and ended::

    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Routing failed only on the maps' pin-face markers on M4, the row of the
pending list (design review row L1)::

    fail rules/Short/M4: 368 ... clknet_macro_18 and inst:u_classifier.u_map1.u_mem at 427.578 87.660 um ...
    fail rules/Metal_Spacing/M4: 151 ...
    fail rules/Corner_Spacing/M4: 36 ...
    fail rules/Lef58EolKeepOut/M4: 2 ...

The constraint audit (clocks, sdc, constrained, exceptions) started about 15
minutes into the run and passed after 5,121 s. In r25 the same audit of this
outline ran 2 hours 25 minutes for ``func`` alone beside the base's whole
run. Simulations of the bench shared the machine throughout, and from 18:51
a second sign-off run at two cores under the memory pacer, which was stopped
at 19:35 before its timing checks. The run's peak was at its slack check,
with six timing sessions of about 6 GB each beside its own process of 8 GB,
when 5.6 GB stayed free.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +23.4        +262.2       +194.9
func, hold               +22.9        +7.2         +12.7
scan_shift, setup        +6,420.9     +6,639.0     +6,560.5
scan_shift, hold         +22.9        +7.2         +12.7
=======================  ===========  ===========  ===========

Clock latency 439 ps, skew 30.0 ps, port skew 13.5 ps, clock slew 28.8 ps.
IR drop 1.52% on ``VDD`` and 1.23% on ``VSS``. Power 105.8 mW. Cell area
14,746 um2 on 95,684 placed cells, die 43,659 um2, core 428.976 x 100.440 um.
The mutant check caught 30 of 30 in the draw of all modules and 17 of 20 in
the control draw (survivors 92, 103 and 109, proved to change no output by
``make mutant-proofs``).

Record wrote 17 figures for ``dps_slice_shrink`` to ``runs/signoff.csv`` in
that clone. They belong to the RTL before the rate fix of r31, so the
committed file takes the rows of run r32 instead, and this record keeps
these.

What it changes
---------------

A whole run alone takes well under the three hours that runs side by side
took, so ``make signoff`` now lays out both outlines first and runs the two
whole sign-offs one after the other, without the memory pacer (commit
a06c80f).

Not run here: the base's whole sign-off of this commit (its layout is the one
of r25 and r27).
