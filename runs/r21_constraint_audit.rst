r21: the constraint checks of the base layout of r15
=====================================================

The whole sign-off run of r15 could not judge clocks, sdc, constrained and
exceptions, because the constraint audit of ``func`` at SS ran past its time
limit while a second sign-off run and CI shared the machine. With patience 3
in the configuration, these four checks ran alone on the same base layout
(final DEF and GDS of r15, flow of da96c32), with the configuration of commit
ba8163c:

::

    signoff run signoff/dps_slice.toml --only clocks,sdc,constrained,exceptions --out ...

The audit of each mode at SS took about 63 minutes of the 3,775 s run, with
three layout runs and bench simulations on the machine beside it. All four
checks passed every item. Each failed only on its own pending row, which
sign-off asks to remove once nothing fails under it:

::

    FAIL  exceptions   3 of 4 items passed, 3774 s
            fail pending/*: nothing fails under the pending row dps_slice:exceptions: remove the row
    FAIL  constrained  19 of 20 items passed, 3775 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
    FAIL  clocks       16 of 17 items passed, 3775 s
    FAIL  sdc          21 of 22 items passed, 3776 s
    figures: timed_endpoints=76220 exceptions=18 excepted_endpoints=16010 max_delays_ns=13.611

==========================  ==========  =========================================
item                        figure      limit
==========================  ==========  =========================================
clock pins on the tree      17,923      every register and macro clock pin
port skew, clk, SS          13.5 ps     55.6 ps (840 port registers)
port skew, hclk, SS         2.5 ps      125 ps (86 port registers)
clock slew, TT              24.5 ps     60 ps
clock latency, clk, SS      293 ps      \-
clock skew                  29.6 ps     \-
timed endpoints             76,220      none unconstrained
exceptions                  18          each with a reason, each matching a path
==========================  ==========  =========================================

The four pending rows were removed. The figures are those of the r15 layout
and are judged again by the whole run of the next layouts. ``rst_n`` and
``hresetn`` are timed by their ``set_max_delay`` alone, as the constraints
intend for asynchronous assertion into the reset synchronizers.
