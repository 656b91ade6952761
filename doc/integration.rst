Aktobe-DPS integration notes
============================

``dps_slice`` is one downstream profile scheduler slice, hardened flat, and the
chip carries eight of them. Each sits between the MAC queueing block on its
north edge and the codeword builder on its south edge, with the PHY framer on
the east edge and the AHB fabric, clocks, resets and scan on the west edge. We
hand over two outlines built from one frozen netlist. The base outline is the
one the design was sized for, and the reduced outline leaves a strip along the
south edge to the codeword builder. The behaviour at the ports is defined in
the interface specification, and the floorplan in the specification, section
Floorplan.

Edges and pins
--------------

========  ===============================  ================================================  ====
edge      neighbour                        ports                                             pins
========  ===============================  ================================================  ====
north     MAC queueing block               ``desc_valid``, ``desc_ready``, ``desc_data``,    99
                                           ``crd_valid``, ``crd_data``
south     codeword builder                 ``seg_valid``, ``seg_ready``, ``seg_data``        98
east      PHY framer                       ``cap_valid``, ``cap_ready``, ``cap_data``,       100
                                           ``ncp_valid``, ``ncp_ready``, ``ncp_data``
west      AHB fabric, clocks, resets,      ``clk``, ``rst_n``, ``hclk``, ``hresetn``,        119
          test                             AHB-Lite group, ``scan_en``, ``test_mode``,
                                           ``scan_in``, ``scan_out``
========  ===============================  ================================================  ====

North and south pins are on M5, east and west pins on M4. The north pins sit
over the gap between the two modem map macros at the centre of the edge, and
the south pins at the centre of the south edge. The east and west pins sit
between 62.6 um and 74.0 um above the base outline's south edge, beside the
middle band and clear of the strip that the reduced outline gives up. Every port is registered at the
edge. ``desc_ready``, ``cap_ready``, ``seg_valid``, ``ncp_valid`` and
``crd_valid`` also pass an AND gate with the core reset, and ``hreadyout`` an
OR gate with ``hresetn``, so ``hreadyout`` has a combinational path from
``hresetn``. On each valid/ready link the slice's ready comes from a register and
never depends on the valid input in the same cycle. The constraints assume a
BUFx2 driving each input and 5 fF on each output. The Liberty views are
tables over the chip's own input slews and output loads.

The AHB-Lite slave decodes a 16-bit address and takes only word accesses.
Every access crosses into the core clock domain, so it completes with wait
states. In simulation a register access took five to seven and a map access
seven to ten, so back-to-back register accesses start six to eight ``hclk``
cycles apart (run r42).

Clocks and budgets
------------------

=============  ==========  ========================  ================================
clock          frequency   uncertainty               note
=============  ==========  ========================  ================================
``clk``        900 MHz     33 ps setup, 8 ps hold    all logic but the AHB front end
``hclk``       400 MHz     75 ps                     asynchronous to ``clk``
both, in scan  100 MHz     as above                  ``scan_shift`` mode
=============  ==========  ========================  ================================

The external delays below are what the neighbours may use, at SS. They count
from the mean clock arrival at the block's port registers, which lie within
30 ps of that mean on all four edges. The block's Liberty views time each port
against the ``clk`` or ``hclk`` pin with the insertion delay to that mean
included, and the chip's clock tree must balance the neighbours' registers
against it.

============  =============  ==============  =========
edge          input (ps)     output (ps)     clock
============  =============  ==============  =========
north         400            450             ``clk``
south         500            500             ``clk``
east          550            600             ``clk``
west, AHB     1,100          1,100           ``hclk``
============  =============  ==============  =========

The test pins take 30% of the period in both modes. The minimum external
delay is 0 on every input, so an input must not change before the mean clock
arrival.

Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB front end. Both are active
low, assert at once and release through a two-stage synchronizer on their own
clock. Every other flop is reset synchronously, so each clock must run while
its reset is asserted. ``test_mode`` makes both resets come straight from their
pins for test and must be held low in function, as must ``scan_en``.

A core reset clears the queues, the handoff slots, the scheduling state, the
registers and the counters. Every queued descriptor and open symbol is lost.
After the release the core writes its tables and then restarts the credits.

==========================================  ====================================
time after ``rst_n`` rises                  event
==========================================  ====================================
2 ``clk`` edges                             the core leaves reset
about 130 ``clk`` cycles more               tables written, ``STATUS[0]`` set,
                                            ``cap_ready`` high, restart entry on
                                            ``crd_data``
the cycle after the restart entry           ``desc_ready`` high
==========================================  ====================================

While the core is in reset, and until its release has passed the synchronizer
into ``hclk`` and the tables are written, the front end answers every access to a core register or the map
with ERROR and does not perform it. An access in the first cycle after
``rst_n`` rises therefore gets ERROR. A fabric reset alone leaves the core
scheduling with its last configuration.

The modem map is SRAM and no reset clears it. Software must write both map
words of a modem before the modem's first descriptor, after power-up included.

Credits
-------

The credit link has no ready. The MAC takes an entry in every cycle in which
``crd_valid`` is high. An ordinary entry (``restart`` = 0) returns 1 or 2
credits, one for each pool slot freed and one for each discarded descriptor.
A slot is freed when its packet becomes its queue's current packet, so the
credits of up to 24 packets fetched ahead come back later than their fetch.
The restart entry (``restart`` = 1) carries 3,951, the pool's 4,096 slots less
the 145 spare slots, and the MAC replaces its count with it, because every
descriptor it had sent was lost with the core reset. A descriptor that the MAC
held on ``desc_valid`` through the reset is taken after the restart entry and
uses one of the restored credits.

The restart entry is the only way the MAC learns its starting count, so a
reset of the MAC queueing block must come with a core reset of the slice.
``desc_ready`` also falls while the slice has no free slot, while all handoff
slots are busy and the next descriptor needs one, and during a handoff
release, so the credits are not the slice's only protection.

Framer
------

A capacity request opens one OFDM symbol on its channel. For that symbol the
slice sends an NCP entry for every codeword that starts in it, in the order of
the segment commands, and then exactly one end entry (``end`` = 1, profile 0,
``start`` = the capacity used). Every symbol gets an end entry, an empty one
included, and a capacity of 0 gives the end entry at once. A codeword's entry
leaves with the segment command that closes the codeword, so it can follow the
codeword's first segments. A channel with
nothing queued ends its symbol soon after the request, so the framer sees end
entries at the rate at which it grants symbols on idle channels.

A request for a channel whose symbol is still open waits in the port register
with ``cap_ready`` low and holds up every request behind it. The framer should
therefore send a channel's next request only after that channel's end entry
when requests for other channels follow. A request for a channel at or above
``CHANNELS`` is taken and dropped. While ``ncp_ready`` or ``seg_ready`` is low
long enough to fill the output, the slice stops picking on every channel.

Two outlines
------------

===========  ==============================  ===========================  =====================
outline      die (um)                        core (um)                    utilization, placed
===========  ==============================  ===========================  =====================
base         430.056 x 108.540 from y 0      428.976 x 107.460            55.5%
reduced      430.056 x 101.520 from y 7.020  428.976 x 100.440            63.2%
===========  ==============================  ===========================  =====================

The reduced outline gives up a strip of 7.02 um, 6% of the base die height
rounded up to whole pairs of rows, along the whole south edge. The base die is
fixed by the specification's die area goal (at most 46,682 um2) at an aspect
of 4:1. The netlist of the RTL at the head of the branch fills 52.8% of it
before placement, counted without taps (run r51), where the specification asks
for 44% at the outline's freeze. The placed figures of the table are those of
run r51. The die could not grow with the RTL, because
its area is fixed. The reduced outline is laid out from the base's netlist
after its scan stitch, so both outlines hold the same logic, scan flops and
chains. Both outlines share the base outline's coordinates in the layout database, so the reduced
die starts at the top of the strip. Their LEF and GDS views are moved to start
at 0 0, so the chip places the reduced block 7.02 um higher than the base to
keep its pins. North, east and west pins keep their exact coordinates, and no
such pin lies in the bottom 6% of the east and west edges. South pins keep
their order and x positions and move up with the edge. The M9 supply pins keep
their x positions. ``make compare-pins`` compares the reduced outline's kept
pins with the base.

Power
-----

``VDD`` and ``VSS`` are M9 stripes 1.6 um wide, a pair every 21.6 um across the
block, and the chip grid connects to them. Static IR drop is held within the
specification's 3% per rail at SS, measured from those pins with each SRAM at
1.5 mW. Sign-off of the base layout reads 1.45% on ``VDD`` and 1.41% on
``VSS`` (run r32), and the reduced outline 1.68% and 1.18%, so the
block uses about 48% of that limit, or 56% in the reduced outline (an estimate,
since the SRAMs' power rests on their stated figure). The chip grid's own drop
down to the pins adds to it, so it must fit in the chip's share of the supply
tolerance. The 20 SRAMs draw most of the
block's power, and most of it lies in the south band.

Test
----

``scan_en`` high shifts eight chains, ``scan_in[i]`` to ``scan_out[i]``, with
both clocks at 100 MHz. Chains 0 to 6 hold 2,697 or 2,698 ``clk`` flops each,
and chain 7 holds the 89 ``hclk`` flops, in the same order in both outlines. Synchronizer flops are not
on a chain. During shift every SRAM is disabled and every clock gate is open.

Hand-off views
--------------

``make views`` writes the views of one outline into ``build/OUTLINE/views``
(``OUTLINE=base`` or ``OUTLINE=shrink``) from its final layout and then
checks them. ``make signoff`` builds the GDS and views of both outlines before
it runs the sign-off command.

===========================  ==================================================  ==================
file                         contents                                            per
===========================  ==================================================  ==================
``dps_slice.gds``            the final layout with the cell layouts merged;      outline
                             the SRAMs have no layout in the kit and stay
                             empty instances
``dps_slice.lef``            abstract with the die size, the signal pins on      outline
                             M4 and M5, ``VDD`` and ``VSS`` on M9, and M1 to
                             M9 obstructed over the whole die
``dps_slice_CORNER.lib``     timing model of the block as one cell, in           outline and corner
                             functional mode
``dps_slice.v``              routed netlist with scan chains, clock tree and     outline
                             buffers, without taps and fillers
``dps_slice_CORNER.spef``    parasitics extracted from the routed layout         outline and corner
``dps_slice_MODE.sdc``       the block's constraints for ``func`` or             mode
                             ``scan_shift``
===========================  ==================================================  ==================

CORNER is ``ss`` or ``ff``. The flow times the block at these two corners
only, so there is no TT view. Each timing model is written in a layout session of its
own, with only its corner's cell libraries and the SRAMs' one view loaded.
With both corners loaded in one session, the FF model took the SS minimum
periods (1,072 ps for ``clk`` in place of 610 ps, 734 ps for ``hclk`` in place
of 418 ps), while its arcs were unchanged.

The models are written from a copy of the functional constraints without the
``set_driving_cell`` lines, because the model would otherwise count the BUFx2
into every arc, the clock port's included. The functional mode holds
``scan_en`` and ``test_mode`` low, so those pins carry no arcs, and neither do
the unused input bits and the constant output bits. There is no timing model
of scan shift. The clock pins carry the insertion delay to the registers
(``max_clock_tree_path``), so the chip's tree can balance the neighbours'
registers against it. The model leaves out exceptions with ``-to``, which here
are only the bounds between ``clk`` and ``hclk`` inside the block.

The kit gives one set of extraction rules, so both SPEF files hold the same
parasitics (only the numbering of internal nodes differs), and each goes with
the timing model of its corner. Both SDC files source the sign-off
installation's port budget helper (``sdc.tcl``), which the chip's timing
session needs too.

The check of ``make views`` (``scripts/check_views.py``, also run alone by
``make check-views``) fails unless every view is there, non-empty and whole
(``END LIBRARY``, closed braces, an ``*END`` for every net, ``ENDLIB``,
``endmodule``) and names ``dps_slice`` (LEF macro, Liberty cell, SPEF design,
GDS structure, netlist module). It also compares the LEF's pins shape by shape
with the final DEF's and the Liberty pins with the LEF's, and it requires the
FF model's latest clock-to-output and minimum periods to be at most 95% of the
SS model's. It was seen to fail on a LEF cut in half
(``tests/cases/truncate_view.py``), on a LEF with one pin moved by 48 nm
(``tests/cases/move_lef_pin.py``), on a cut GDS, Liberty, SPEF and netlist, and
on the two models written in one session with both corners loaded
(``tests/cases/two_corner_models.tcl``).

Release 1.0 is commit a06c80f. Its views of both outlines come from the
layouts that run r32 rebuilt from a clean checkout and signed off as open on
the maps' pin faces alone; both pass their check. The views of the RTL at the
head of the branch come from the layouts of run r51, both from commit
a6a2be0 with the flow of c7652f3, which run r52 made again the same from an
empty build folder. They pass the view check, with a ``clk`` minimum period
at SS of 1,083.8 ps on the base and 1,102.8 ps on the reduced outline.
Sign-off (run r52) found routing open on the maps' pin faces alone on each
and passed every other check. They are not a release, because the block is
not signed off. Both carry the router markers at the maps' pin faces of the
section Known limits. The reduced outline's LEF and
GDS are moved down by the height of its strip, 7.02 um, to start at 0 0, as
the section Two outlines says.

==========================  ============  ============================
file                        size          time (layout of r07, 4 threads)
==========================  ============  ============================
``dps_slice.gds``           165 MB        16 s, moved to 0 0
``dps_slice.lef``           65 kB         3 to 4 s
``dps_slice_ss.lib``        940 kB        23 s with its SPEF
``dps_slice_ff.lib``        934 kB        21 to 30 s with its SPEF
``dps_slice_ss.spef``       131 MB
``dps_slice_ff.spef``       131 MB
``dps_slice.v``             14 MB         copy
==========================  ============  ============================

The copies and the check take another 30 s, most of it reading the GDS.

=========================================  ==========  ==========
base models, layout of r07                 SS          FF
=========================================  ==========  ==========
``clk`` insertion, latest                  322 ps      211 ps
``hclk`` insertion, latest                 120 ps      71 ps
clock to ``cap_ready``                     385 ps      233 ps
latest clock-to-output (``scan_out[6]``)   667 ps      395 ps
``clk`` minimum period                     1,072 ps    610 ps
``hclk`` minimum period                    734 ps      418 ps
=========================================  ==========  ==========

The clock-to-output figures are at the tables' first slew and load. The
``hclk`` minimum period is that of the block's paths only and lies well below
the 2.5 ns period.

On the layouts of release 1.0 the models give these figures:

=========================================  ================  ================
model (ps)                                 base              reduced
=========================================  ================  ================
``clk`` minimum period, SS / FF            1,057.2 / 695.9   1,106.2 / 746.7
``hclk`` minimum period, SS / FF           592.4 / 346.0     687.9 / 389.8
latest clock-to-output, SS / FF            819.4 / 510.1     853.9 / 506.4
=========================================  ================  ================

The reduced outline's ``clk`` minimum period at SS, 1,106.2 ps, lies 4.8 ps
inside the 1,111 ps period, since its repair keeps the frozen logic and only
sizes and buffers (its setup slack at SS is +4.8 ps in the flow's final
report).

Known limits
------------

The first three limits below stand in the project's pending list with their
figures.

- The modem maps are turned R90 and MXR90 to lie along the north edge, and
  the kit's map abstract then leaves no legal M4 access to their pins inside
  its obstruction. The router leaves 397 markers on M4 at the two maps' pin
  faces on each outline, while every map net is connected. The chip's own
  checks will find them at those faces.
- Utilization is 52.8% of the base core outside the macros before placement
  (run r51), not the 44% planned, because the cutter's prefetch and its later
  fixes added cell area after the die area was fixed. The reduced outline's
  middle band places at 61.6% (run r51), over the 60% that the plan sets for
  it; that layout routes and meets timing.
- At the reset codeword size of 1,800 bytes, with five channels busy, the
  slice makes one decision per cycle at 1,021 of the bench's 1,024 load and
  seed pairs in both simulators (run r51). At the other three, all with
  mixed packets, a channel's symbol ends inside the window of 8,000 edges,
  and they lose one or two edges near that end; the rate at a symbol's end
  is not shown. At the one read in detail (run r52), the lost edge is that
  of a codeword shortened to the symbol's remainder: its command leaves
  once the divider has sized it, seven edges after its pick, so the output
  cycle of the pick stays empty. At 256-byte codewords every load of the bench gives one
  decision per cycle.
- In release 1.0 the decision rate falls to 0.55 decisions per edge under a
  stream of one 64-byte descriptor an edge to the queues of five channels in
  turn, with no backlog built ahead, because a channel served ahead of the
  round robin for its first packet after idle skips its next turn. Loads with
  backlog, and streams of mixed packets, give one decision per cycle. The
  filler change of commit afd82cd gives one under the stream at most seeds,
  but still 0.80 at about one seed in ten, where two channels fall behind
  the stream (run record r37). The stream fix of run record r39 gives one
  decision per cycle under the stream at every seed tried.
- A descriptor taken within four edges after another of its channel counts
  as held, so the latency bound of 11 edges does not apply to it; with the
  other channels busy it took up to 14 edges (run record r39). One taken one
  to four edges behind its queue's only packet leaves 17 edges after it was
  taken on a quiet slice (run r52).
- Software must change ``CW_BYTES`` and ``CW_OVERHEAD`` only while no
  descriptor is queued and no symbol is open (interface specification,
  section Registers).
- ``desc_ready`` can fall in a long stream of direct takes while
  other channels fetch from the pool, once the stream has freed at least
  twelve slots more than it allocated (interface specification, section
  Credits). The MAC must hold the descriptor, as for any other low
  ``desc_ready``.
- The SRAM macros have typical timing views only, and have no layout in the
  kit, so every figure that rests on them (paths through them, power, IR
  drop) is an estimate.
