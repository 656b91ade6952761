r49: both outlines laid out again and one make signoff to its end
=================================================================

This run lays out both outlines of commit d42676a from an empty build
folder in a new checkout and runs ``make signoff`` once to its end. The RTL
is that of run r47 (commit 92f9c25) and the flow that of run r48 (commit
c0128eb); d42676a adds documents only. Everything ran with the committed
defaults (8 threads in each layout stage, seven sign-off jobs).

Layouts
-------

``make synth`` (10:17 UTC) was followed by ``make OUTLINE=base gds views``
and ``make OUTLINE=shrink gds views`` side by side, which ended at 10:32 UTC.
Every figure of the flow's reports equals that of the layouts of r47 (base)
and r48 (reduced), so both layouts were made again exactly:

=========================  ======================  ======================
flow report                base                    reduced
=========================  ======================  ======================
synthesis                  87,213 cells            (the base's netlist)
detailed route             +47.7 ps SS, hold       +20.9 ps SS, hold
                           +17.2 / +2.5 ps, 397    +4.0 / -0.1 ps, 397
                           markers                 markers
final                      +53.8 ps SS, hold       +23.2 ps SS, hold
                           +23.6 / +7.5 ps, no     +21.6 / +6.7 ps, no
                           limit violation         limit violation
views, ``clk`` minimum     1,055.1 ps              1,087.8 ps
period at SS
=========================  ======================  ======================

Sign-off
--------

``make signoff`` ran from 10:32 to 12:49 UTC with nothing else heavy on the
machine. It found every layout stage of both outlines unchanged, passed both
view checks and ran the two whole sign-off runs one after the other: the
base's from 10:33 to 11:46 UTC, the reduced outline's from 11:46 to 12:44
UTC. The verdict lines::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

On both outlines the routing check is open on the four pending M4 items
alone, with the same counts::

    OPEN  routing      4 of 8 items passed
        fail rules/Corner_Spacing/M4: 36 in .../routing/violations.txt
        fail rules/Lef58EolKeepOut/M4: 2 in .../routing/violations.txt
        fail rules/Metal_Spacing/M4: 151 in .../routing/violations.txt
        fail rules/Short/M4: 368 in .../routing/violations.txt

and its wire trace finds 0 shorts and no open net (0 of 107,101 signal nets
on the base, 0 of 107,521 on the reduced outline). The reduced outline's
LVS passes all seven items (0 shorts, 0 of 107,523 nets open), where r47's
layout had three shorted groups. Every other check passed, bench (16 items),
coverage, mutants, gate simulation, DRC, IR and the constraint audit among
them.

=============================  =========================  =========================
sign-off figure                base                       reduced
=============================  =========================  =========================
setup, func, SS                +61.7 ps (``hresetn`` to   +32.8 ps (a cutter entry
                               ``hreadyout``; registers   state into the dequeue
                               +67.6 ps)                  pointer; ``hresetn`` to
                                                          ``hreadyout`` +57.1 ps)
setup, func, TT / FF           +130.6 / +168.9 ps         +127.4 / +166.6 ps
setup, scan_shift, SS          +6,227.8 ps                +6,447.4 ps
hold, SS / TT / FF             +23.6 / +12.4 / +7.1 ps    +21.4 / +12.0 / +6.6 ps
worst hold at FF               the AHB write flag into a  a credit register of the
                               scan input of the write-   filler into the next
                               data register              one's scan input
worst slew                     271.6 ps                   256.4 ps (limit 320)
IR drop, VDD / VSS             1.47% / 1.29%              1.57% / 1.28% (limit 3%)
port skew, ``clk`` SS          14.0 ps                    13.4 ps (limit 55.6)
clock slew, TT                 28.0 ps                    33.9 ps (limit 60)
wire length                    1,089,519 um               1,130,922 um
mutants, all / control         90% / 75%                  90% / 75%
=============================  =========================  =========================

The mutant check passed on both outlines with survivors 0, 21, 22, 92, 99,
102, 105 and 110, the same draw as in r47 and r48. Sign-off's RTL check
passed on both, and notes that it is not a full proof there: 3,904 (base)
and 3,913 (reduced) of 61,132 compare points rest on 20,000 random cycles,
the cutter's dequeue pointer among them. Its equivalence check passed with
no such note.

``runs/signoff.csv`` is the record that these two runs wrote. The base's
rows are unchanged; the reduced outline's rows replace those of r47 (setup
0.032848 ns, hold 0.006559 ns, cell area 16,052 um2).

Own checks
----------

After the two runs ``make signoff`` ran ``compare-pins`` (318 kept pins, 98
south pins moved up 7.020 um: pass) and, on each outline, ``check-floorplan``,
``check-vt`` (17.8% base, 18.9% reduced), ``scan-sim`` (eight chains each),
``x-sim`` and ``check-cases``. All passed except ``check-floorplan`` on the
reduced outline, which fails on its middle band alone::

    FAIL middle band: 62.6% of its rows, at most 60%

so the target ended ``make signoff: failed: shrink:check-floorplan``. That
miss stands in the pending list (row ``middle_band``) and in the README's
Open list.

What this run did not do
------------------------

No layout or RTL was changed. ``check-cases-slow``, which ``make signoff``
does not run, was run after it on both outlines (12:54 to 12:59 UTC) and
passed: the two models written in one session fail the view check's
corners rule (``clk`` minimum period 1,055.1 ps at FF against 1,055.1 ps at
SS on the base, 1,087.8 against 1,087.8 on the reduced outline), and the
netlist whose ``seg_valid`` flop holds its start state fails the
unknowns-after-reset simulation (``cycle 284 after release: seg_valid is
unknown``). ``.ci/run`` passed with an empty ``HOME`` in a clean clone of
commit 39950fe, which adds this record's first version and documents to
d42676a, in 9 minutes.
