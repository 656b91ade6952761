r43: the reduced outline's setup miss mended in synthesis, and both outlines laid out again
=========================================================================================

Run r42 left the reduced outline 57.3 ps short of setup at SS on the filler's
decision loop, with one slew and capacitance violation on a hold delay cell
of the ECO. This run finds a netlist that both outlines close with, lays
both out once from a clean checkout and signs them off.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
344439b    synthesis builds paths from the filler's ``l_cost`` and
           ``l_rem`` with a path margin of 150 ps
44910da    the ECO repairs slew and capacitance again after its hold
           repair, ahead of the delay cells that it places by hand
1c95668    synthesis also builds paths into the cutter's ``e_behind``,
           ``e_queue``, ``g_queue[*].own_r`` and ``sz_sat`` with 40 ps
=========  ==============================================================

The RTL, the constraints and the bench did not change. A path margin is read
by synthesis alone; it is not in the constraints that layout and sign-off
read.

Why the compares were slow
--------------------------

Synthesis builds an adder or compare as wide as its own wire estimate asks.
On the netlist of r42 it planned the sixteen 22-bit differences of the
filler's loop to end 440 to 550 ps after their inputs (its operator report),
a ripple of full adders. The base's wires met that with +24.1 ps, and the
reduced outline's did not. With 150 ps in hand from ``l_cost`` and
``l_rem``, the same differences came out wider, and the reduced outline's
placement went from -45.1 to +1.1 ps at SS (ideal clocks).

Trials on the way
-----------------

All trials ran from the stage databases of a trial build, on copies, with
the committed flow unless named. Slack is the flow's report at SS after
global routing's repair, and overflow is global routing's last count of
tracks over capacity, which here reach into the 25% held back for detailed
routing (one edge of the first reduced layout was short of real tracks).

With the filler margin alone (commit 344439b; 79,730 cells, 30,505.8 um2,
base at 49.5% before placement) a first layout of both outlines gave:

==============================  ===============  ===============
                                r42 netlist      filler margin
==============================  ===============  ===============
base, global route              +9.4 ps, 241     -0.9 ps, 2,448
base, detailed route            (397 markers)    +9.0 ps, 1,214 markers
reduced, placement              -45.1 ps         +1.1 ps
reduced, global route           -91.1 ps, 1,376  -206.9 ps, 2,823
reduced, detailed route         -60.9 ps         -92.9 ps, 1,040 markers
==============================  ===============  ===============

The global placer had stopped making room for wires after one round on the
base (its routing estimate grew after the cells swelled, and that was taken
back) and after two on the reduced outline, and the reduced outline's worst
paths had moved to the pool's write data (``u_pool.pair_wr_data``), whose
128 bus wires run along the south band between the banks. Placement trials
on the reduced outline with that netlist, each read at global route:

==========================================  ==========  =========
placement option                            slack (ps)  overflow
==========================================  ==========  =========
as committed                                -206.9      2,823
``-routability_inflation_ratio_coef 3``     -199.9      3,613
``-routability_check_overflow 0.4``         -105.9      4,518
``-routability_target_rc_metric 0.8``       -214.5      3,772
``-timing_driven_net_weight_max 3``         -175.3      2,623
``-skip_register_spreading``                -206.9      2,823
``-keep_resize_below_overflow 0``           -107.6      2,211
==========================================  ==========  =========

None was taken. To tell a netlist from chance, the placer's seed was set to
2 as a probe: the base gave +4.7 ps and 527 with the filler margin, +1.8 ps
and 236 with the r42 netlist, and the reduced outline -137.4 ps and 3,001
with the filler margin, -146.8 ps and 1,868 with the r42 netlist. So the
reduced outline's routing varies with the placer's start on either
netlist, and the seed is not a setting of the flow.

The margin was then widened to the ends that came next. Each netlist was
laid out on the reduced outline to global route at seeds 1 and 2:

==========================================  ===========  ==========  ==========
margins besides the filler's                area (um2)   seed 1      seed 2
==========================================  ===========  ==========  ==========
40 ps into ``e_behind``, ``sz_sat``         30,617.8     -43.5 ps    -86.4 ps
that, and 30 ps from ``e_state``            30,547.0     -90.6 ps    -38.2 ps
40 ps into ``e_behind``, ``e_queue``,       30,573.1     -1.4 ps     +3.4 ps
``own_r``, ``sz_sat`` (commit 1c95668)
==========================================  ===========  ==========  ==========

The first of these was laid out to the end: the base read -0.8 ps at SS in
the flow's final report (+6.7 ps in ``signoff run --only
slack,electrical``), and the reduced outline -5.9 ps on 38 ends, all from
the cutter's entry states into ``own_r``, ``e_queue`` and ``e_behind``.
Its ECO's sizing stopped at -1.7 ps by its estimate; a higher price of area
(``set_opt_config -area_per_period 20``) gave the same, and hold repair
without down-sizing changed nothing. The last netlist closed both outlines
in its trial and was committed.

Synthesis and layout
--------------------

A clean checkout of commit 1c95668 with an empty ``build/``: synthesis gave
80,656 cells and 30,573.1 um2 with the macros (79,977 and 30,518.7 in r42).
``make OUTLINE=base gds views`` ran from 07:59:37 to 08:09:47 UTC and
``OUTLINE=shrink`` from 08:01:23 to 08:18:04, at 8 threads each, and both
matched their trial stage for stage.

==========================  ================  ================
flow's final report         base              reduced
==========================  ================  ================
utilization, placement      49.8% before      59.2%, middle
                            (limit 50),       band 58.4%
                            52.3% placed      (limit 60)
setup after global route    +15.3 ps          -1.4 ps
setup after detailed route  +15.4 ps          +26.2 ps
setup, SS / FF (ps)         +15.3 / +140.3    +18.9 / +193.6
hold, SS / FF (ps)          +19.2 / +6.8      +21.8 / +6.3
limit violations            0                 0
router markers              397               397
cells                       100,230           100,512
cell area (um2)             15,291.7          15,347.4
utilization, final          55.6%             62.6%
==========================  ================  ================

Both outlines end with more cells than the 100,000 that the plan gives as
the ceiling (0.2% and 0.5% over). The ECO's hold repair added 1,743 and
2,103 delay cells, most of them padding for ends that meet hold narrowly,
and 56 and 62 more by hand.

Sign-off
--------

Base: ``make OUTLINE=base signoff-run`` (``signoff run
signoff/dps_slice.toml -j 7 --record``) in the same checkout, 08:23:17 to
10:32:48 UTC::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing failed only on the four M4 items of the pending list (Short 368,
Metal_Spacing 151, Corner_Spacing 36, Lef58EolKeepOut 2), the counts of
r41 and r42. DRC passed on 97 of the die's 484 windows, LVS passed (0
shorts, 0 of 102,296 nets open), electrical passed (worst slew 260.8 ps
against 320, worst load 13.6 fF against 23.04).

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +16.6        +141.2       +96.4
func, hold               +18.9        +6.7         +10.9
scan_shift, setup        +6,439.2     +6,634.3     +6,580.0
scan_shift, hold         +18.9        +6.7         +10.9
=======================  ===========  ===========  ===========

Port skew 10.9 ps on ``clk``, clock skew 39.7 ps, clock slew 31.4 ps at
TT. IR drop 1.39% on ``VDD`` and 1.18% on ``VSS``. Power 106.57 mW. Cell
area 15,292 um2, wire length 999,538 um. Bench rates 1, first-segment
latency 9. Mutants: 30 of 30 in the draw of all modules and 17 of 20 in the
control draw; the ``prefetch_top`` test now catches 99, and 92, 102 and 108
are the survivors that ``make mutant-proofs`` proves to change no output.

A first reduced run, started at 09:04 beside the base's with three cores,
was stopped at 09:10 when the machine's memory reached 45.8 GB of 47; the
base's own run had peaked at 45.8 GB alone at 08:35. The reduced outline's
slack and electrical checks then ran alone beside the base's last checks,
``signoff run signoff/dps_slice_shrink.toml --only slack,electrical -j 2``
in their own output folder, from 09:19 UTC::

    PASS  electrical   13 of 13 items passed, 2336 s
    PASS  slack        42 of 42 items passed, 2337 s
    SIGNOFF PARTIAL dps_slice_shrink (not signed off): 2 passed; not run: ...

=======================  ===========  ===========  ===========
reduced, worst (ps)      SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +25.8        +192.6       +166.1
func, hold               +21.8        +5.7         +11.6
scan_shift, setup        +6,404.0     +6,613.1     +6,531.3
=======================  ===========  ===========  ===========

Worst slew 251.9 ps, worst load 15.6 fF. The reduced outline's whole
sign-off, ``make OUTLINE=shrink signoff-run`` with 7 cores, started alone at
10:35:11 UTC. At 11:25 it had passed 23 checks (frozen logic, DRC, LVS,
slack, electrical, IR, power, mutants and the bench among them), and
routing was open on the four M4 items of the pending list with the base's
counts (Short 368, Metal_Spacing 151, Corner_Spacing 36, Lef58EolKeepOut
2). Its checks of constraints, exceptions, clocks and SDC, which took 1 hour
32 minutes of the base's run after its mutants, were still running, so it
had no verdict line and had written no figures to ``runs/signoff.csv``.

Own checks
----------

The own checks that ``make signoff`` runs after both sign-offs ran as make
targets in the same checkout, from 10:59 to 11:02 UTC, beside the reduced
outline's sign-off: ``make compare-pins`` (PASS kept pins), and for each
outline ``check-floorplan``, ``check-vt``, ``scan-sim``, ``x-sim`` and
``check-cases``, all of which exited 0. The base fills 49.79% of its core
before placement and its middle band 55.4%, the reduced outline 58.18% and
58.4%; the SLVT share is 24.6% on the base and 21.3% on the reduced outline;
the scan shift passed every chain on both outlines (seven of 2,728 flops on
``clk`` and one of 89 on ``hclk``), and the unknowns-after-reset simulation
had the ports ready after 131 ``clk`` cycles on both. Each check case failed
on its bad input with its message.

CI
--

``.ci/run`` in a clean clone of commit efdee4e with an empty ``HOME``
passed from 11:06:01 to 11:13:26 UTC, at low priority beside the reduced
outline's sign-off.
