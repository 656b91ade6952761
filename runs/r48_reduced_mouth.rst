r48: the reduced outline's shorts, and MAP_CUR with a profile per channel
=========================================================================

The reduced outline of commit 92f9c25 failed its routing and LVS checks on
four shorts and ten other router markers at one spot beside the west end of
the east map (run r47). A bench fault of the classifier's pending-profile
rule, which passed every bench run, showed a gap in the MAP_CUR test. This
run removes the markers with a change of the reduced outline's power grid,
adds the test, lays the reduced outline out again and runs sign-off on
both outlines (the reduced outline's whole run did not end). The RTL and the base layout are those of run r47.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
f8a9b8f    bench: ``map_cur_mixed``, MAP_CUR writes with a profile per
           channel
c0128eb    power grid: the reduced outline leaves out the M5 strap pair
           within 3 um of the east map's west end, in the middle band
=========  ==============================================================

The markers and their cause
---------------------------

Sign-off of r47 named them as three shorted groups in LVS (net20428 to
net7422 and net9835, net3726 to net6846, net18146 to ``u_cutter._06569_``),
and in routing as cut spacing on V3 (two) and V6 (one), end-of-line keep-outs
on M6 (three) and four more items, all within x = 265.26 to 265.88 um and
y = 63 to 90 um.

Global route shows why the spot is crowded. Its gcell edges that reach into
the held-back share lie in one column: 2,361 of 4,328 between x = 260 and
280 um, with the worst at 263 to 265 um, and over the whole height of the
core (the pool row, the middle band and the map). A vertical line at x =
265.3 um is crossed by 2,274 nets, 682 of them wholly inside the cutter and
about 1,100 with the cutter on both sides. The cutter is centred at x = 215
um but reaches to 360 um, and the filler lies east of 280 um. East of the
map's west end at 262.9 um the map leaves only M6 for horizontal wires above
its rows, so the wires from the north end of the centre gap and the cutter's
own wires meet in the middle band there.

The markers lay on the core grid's M5 strap pair at x = 265.57 to 265.88 um
(VDD then VSS). Each strap has a via stack down to the M2 rail on every
row, whose pads take M3 and M4 room, and the crossing wires' V3 to V6 cuts
must keep their spacing to it.

Trials that were not kept
-------------------------

Each trial ran the reduced outline from global placement in a scratch
checkout.

=========================================  ==========  =====  ===========  =========
trial                                      global      edges  edges        detailed
                                           route (ps)  (all)  x 260-270    route
=========================================  ==========  =====  ===========  =========
r47 as laid out                            +1.6        4,328  1,790        410
no cells in x 262.9 to 268.3 um            -13.5       5,388  2,170        not run
30% density in x 250.2 to 274.9 um         -74.9       3,138  1,051        not run
30% density in x 263.0 to 285.5 um         -9.8        3,415  804          1,466
placement on the router's congestion       +1.6        4,328  1,790        not run
=========================================  ==========  =====  ===========  =========

The partial blockage east of the map's end emptied the column at global
route, but the cells piled up at its two edges, and the detailed router left
1,466 markers there, 906 away from the maps. The placer's option to judge
congestion by the global router gave the same placement as before. The
router's option to spread wires off the tracks only acts after the route
and changed nothing.

The fix
-------

The power grid stage of the reduced outline removes, after the grid is
made, the M5 straps and their vias that lie in the middle band within 3 um
of the east map's west end: 567 shapes, that one pair. The straps 5.4 um
on either side stay, both supplies still check as connected, and the base
is unchanged. Global placement then gives another placement, so the gcell
counts move as well.

=========================  =====================  =====================
reduced outline            r47 (92f9c25)          r48 (c0128eb)
=========================  =====================  =====================
placement (ideal)          +11.4 ps               +6.9 ps
middle band placed         62.8%                  62.6%
global route               +1.6 ps, 0 (4,328)     +2.3 ps, 0 (4,780)
edges x 260 to 270 um      1,790                  1,935
edges 5 to 7 tracks into   27                     4
detailed route             -0.5 ps, 410 markers   +20.9 ps, 397 markers,
                                                  1 away from the maps
final                      +11.2 ps, hold +23.7   +23.2 ps, hold +21.6
                           / +7.2 ps, 411         / +6.7 ps, 397
                           markers, 14 away       markers, none away
cells                      106,632, 65.6%         105,422, 65.5%
SLVT share                 18.5%                  18.9%
views, clk period SS       1,099.8 ps             1,087.8 ps
=========================  =====================  =====================

The 397 final markers are the 184 shorts, 151 spacing, 36 corner spacing,
24 end-of-line spacing and 2 end-of-line keep-outs on M4 at the two maps'
pin faces, the same counts as on the base. The layout was made in a scratch
checkout with the change of commit c0128eb, with 8 threads, and copied into
the project's build folder, where ``make OUTLINE=shrink gds views`` then found every stage
unchanged.

The held-back share is used on more gcell edges than before (4,780 against
4,328), though the edges 5 to 7 tracks into it fell from 27 to 4, so this
outline has little room left for more logic at the spot. The ECO trials of r47 in ``eco/`` are kept as
they were.

MAP_CUR with a profile per channel
----------------------------------

A MAP_CUR write moves a pending profile with its channel's new profile only
where no change is pending. The classifier decides this for the pending
channel alone. With that decision taken for a channel whose number matches
OR whose current profile equals the pending one, every bench run passed,
because ``map_cur`` writes one profile to all channels, where every channel
matches.

``map_cur_mixed`` gives each channel its own profile. Modems 90 and 92 have
a change pending on one channel while another channel, above and below it
in number, holds the pending profile; their MAP_CUR writes change that other
channel. Modem 91 has no change pending while another channel shares its
profile, and its write gives the two channels different profiles. The test
checks MAP_PEND and MAP_CUR word for word, the profile of the next
descriptor, and that no handoff slot opens (a packet of modem 93 waits
ahead on the same queue, so a slot opened in error would stay busy).

On a copy of the RTL with that fault the test fails in both simulators (the
first line is ``map_cur_mixed: MAP_PEND of modem 90 reads 000000c1 after
MAP_CUR 7e1c8305, expected 00000091``, and the four-state simulator counts 16
failed checks), while ``map_cur`` alone passes. It also fails on the two
halves of the fault, the channel test alone and the profile test alone, in
the four-state simulator. On the RTL it passes, and ``make bench`` passes all
24 runs. Its bench entry grows from 11,840 to 12,717 cycles.

Sign-off
--------

``make signoff`` was started at 05:59 UTC in the project's checkout on
commit c0128eb, with both layouts built. It found every layout stage
unchanged, passed both view checks, and ran the base's whole sign-off from
06:01 UTC. That run went on for 2 hours 50 minutes, most of it in the
constraint audit of the slow corner (about 2 hours, against well under an
hour in r47), while CI and the reduced outline's run shared the machine::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of r47, since the base layout is the same: setup func
+61.7 ps SS, +130.6 ps TT, +168.9 ps FF, scan_shift +6,227.8 ps SS; hold
+23.6 ps SS, +12.4 ps TT, +7.1 ps FF; IR drop 1.47%; port skew 14.0 ps.
Routing is open on the four pending M4 items alone. The mutant check
passed with survivors 0, 21, 22, 92, 99, 102, 105 and 110, the same as in
r47 and in CI on c0128eb.

So that the reduced outline's run could end before landing, ``make
signoff`` was stopped at 08:14 UTC while the base's run was still in its
audit (the base's run went on to the verdict above), and the reduced
outline's whole sign-off was started on its own with three jobs (``make
OUTLINE=shrink SIGNOFF_CORES=3 signoff-run``). Its routing check also ran
alone (``signoff run ... --only routing --out``). At landing the whole run
had passed, among others::

    PASS  lock, size, design, structure, frozen, equiv, crossings
    PASS  lvs          7 of 7 items passed, 891 s
    PASS  placement, grid, electrical, parasitics
    PASS  slack        42 of 42 items passed, 3304 s
    PASS  corners      11 of 11 items passed, 3305 s
    PASS  rtl          7 of 7 items passed, 4295 s
    PASS  power        4 of 4 items passed, 4597 s
    PASS  macros       15 of 15 items passed, 5553 s

The routing check alone, from 08:43 to 09:18 UTC::

    OPEN  routing      4 of 8 items passed, 2100 s

Its passing items are the wire trace's shorts (0 shorts), opens (0 of
107,521 signal nets), wires inside the die and the top layer; the four open
items are the pending rules on M4 at the maps' pin faces, with the base's
counts (368 shorts, 151 spacing, 36 corner spacing, 2 end-of-line
keep-outs). In r47 this check failed on the 14 markers beside the east
map.

LVS, which failed on the three shorted groups in r47, passes. Setup func
+32.8 ps SS (a cutter entry state into the dequeue pointer; +57.1 ps from
``hresetn`` to ``hreadyout``), +127.4 ps TT, +166.6 ps FF, scan_shift
+6,447.4 ps SS (the setup figures as the same layout's sign-off in run r49
gives them); hold +21.4 ps SS, +12.0 ps TT, +6.6 ps FF (a
credit register of the filler into the next one's scan input); worst slew
256.4 ps against 320 ps. Its bench, coverage, mutant, gate simulation, DRC,
IR, routing, constraint audit and record checks had not ended when the run
was stopped at landing (09:50 UTC), so the reduced outline has no verdict
from this run; run r49 gives the verdict of the same layout.

Own checks on these layouts, run as separate targets from 05:50 UTC:
``check-vt`` (17.8% base, 18.9% reduced), ``scan-sim``, ``x-sim`` and
``check-cases`` pass on both outlines, ``compare-pins`` passes (318 kept
pins, 98 south pins moved up 7.020 um), and ``check-floorplan`` passes on
the base and fails on the reduced outline's middle band alone (62.6%
against 60%, listed). ``.ci/run`` passed with an empty ``HOME`` in a clean
clone of c0128eb.

Not run or not checked
----------------------

- The trials ran only as far as the table shows. No trial was signed off.
- No ``make signoff`` ran to its end; the reduced outline's whole sign-off
  had not ended at landing (see above).
- ``make check-cases-slow`` was not run.
- The base layout was not laid out again: its stages found their inputs
  unchanged (the power grid change acts on the reduced outline alone).
