r23: whole sign-off of the base layout of r22
=============================================

The base layout of run r22 (commit 725a80b) went through the whole sign-off
with ``--record``, from a separate working tree at that commit with copies of
its build files::

    signoff run signoff/dps_slice.toml --record

It started at 22:12 UTC. The reduced outline's layout ran beside its first
25 minutes at a lower priority, and from then on the run had the machine to
itself. Memory peaked at about 35 GB in use, during its DRC, LVS and RTL
checks. At landing, after two hours, the constraint audit of ``func`` and of
``scan_shift`` at SS was still running (started 22:54 UTC). In r21 the same
audit took about 63 minutes on the smaller netlist of r15, while this one has
94,234 cells against 80,135. So clocks, sdc, constrained, exceptions, goals
and record have no result, the run has no verdict, and ``runs/signoff.csv``
has no row.

These checks had ended:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 82 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  bench        16 of 16 items passed, 137 s
    PASS  grid         7 of 7 items passed, 170 s
    PASS  crossings    7 of 7 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  gatesim      24 of 24 items passed, 1220 s
    PASS  lvs          7 of 7 items passed, 1555 s
    FAIL  drc          3 of 4 items passed, 1580 s
    PASS  macros       15 of 15 items passed, 1587 s
    PASS  rtl          7 of 7 items passed, 1728 s
    PASS  power        4 of 4 items passed, 1972 s
    PASS  ir           2 of 2 items passed, 2202 s
    OPEN  routing      4 of 11 items passed, 2397 s
    PASS  electrical   13 of 13 items passed, 2532 s
    PASS  parasitics   3 of 3 items passed, 2534 s
    PASS  slack        42 of 42 items passed, 2539 s
    PASS  corners      11 of 11 items passed, 2540 s

The DRC item that fails is one marker on the sampled windows::

    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (395.41, 87.63) in dps_slice; stock blocks have none
    note: the deck ran on 97 of the die's 484 windows; --seed draws others

It is the router's V5 cut spacing marker beside the east map's pin face
(r22). Routing is open on the markers at the maps' pin faces, on that marker
and on the two spacing markers at the top edges of banks 11 and 12::

    fail rules/Lef58CutSpacingTable/V5: 1 ... net20133 at 395.412 87.632 um
    fail rules/Metal_Spacing/M1: 1 ... inst:u_pool.bank[12].u_bank.u_mem and u_pool._00402_ at 315.873 42.560 um
    fail rules/Metal_Spacing/M3: 1 ... inst:u_pool.bank[11].u_bank.u_mem and u_pool._03121_ at 299.925 42.558 um
    fail rules/Short/M4: 368, rules/Metal_Spacing/M4: 151, rules/Corner_Spacing/M4: 36, rules/Lef58EolKeepOut/M4: 2 (the maps' pin faces)

LVS passed all seven items (no short and no open), and IR drop read 1.25% on
``VDD`` and 1.23% on ``VSS``.

Worst slack, from the slack check's reports:

==========  ======  ==============  ============
mode        corner  setup (ps)      hold (ps)
==========  ======  ==============  ============
func        SS      +69.3           +21.6
func        FF      +269.5          +7.5
func        TT      +203.6          +11.9
scan_shift  SS      +6,436.8        +21.6
scan_shift  FF      +6,668.0        +7.5
scan_shift  TT      +6,586.6        +11.9
==========  ======  ==============  ============

Not run: the reduced outline's whole sign-off, and the release run of
``make signoff`` from a clean checkout. The next whole run of the base needs
about two and a half hours alone, since the constraint audit alone passes an
hour and a quarter at this size.
