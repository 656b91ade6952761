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
between about 48 um and 66 um above the base outline's south edge, clear of
the strip that the reduced outline gives up. Every port is registered at the
edge. On each valid/ready link the slice's ready comes from a register and
never depends on the valid input in the same cycle. The timing views assume a
BUFx2 driving each input and 5 fF on each output.

The AHB-Lite slave decodes a 16-bit address and takes only word accesses.
Every access crosses into the core clock domain, so it completes with wait
states, about four for a register access, and back-to-back accesses start
about seven ``hclk`` cycles apart (estimates).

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
                                            ``cap_ready`` high
the next cycle                              restart entry on ``crd_data``
the cycle after the restart entry           ``desc_ready`` high
==========================================  ====================================

While the core is in reset, and until its release has passed the synchronizer
into ``hclk``, the front end answers every access to a core register or the map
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
included, and a capacity of 0 gives the end entry at once. A channel with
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

===========  ===============================  ===========
outline      die (um, estimate)               utilization
===========  ===============================  ===========
base         354.29 x 88.02                   44%
reduced      354.29 x 82.62                   52%
===========  ===============================  ===========

The reduced outline gives up a strip of at least 6% of the base die height
along the whole south edge, in whole pairs of rows (5.40 um at the estimated
size). The die sizes are fixed at RTL freeze from the measured cell area. Both
outlines are laid out from the same synthesized netlist and share the base
outline's coordinates, so the reduced die starts at the top of the strip. North,
east and west pins keep their exact coordinates, and no such pin lies in the
bottom 6% of the east and west edges. South pins keep their order and x
positions and move up with the edge. The M9 supply pins keep their x
positions. The hand-off includes a scripted comparison of the reduced
outline's kept pins against the base, which is not yet written.

Power
-----

``VDD`` and ``VSS`` are M9 stripes, a pair every 43.2 um across the block, and
the chip grid connects to them. Static IR drop is held within the
specification's 3% per rail at SS, measured from those pins with each SRAM at
1.5 mW. The chip grid's own drop down to the pins adds to it, so it must fit
in the chip's share of the supply tolerance. The block draws about 45 mW at
SS (estimate, 30 mW of it in the 20 SRAMs).

Test
----

``scan_en`` high shifts eight chains, ``scan_in[i]`` to ``scan_out[i]``, with
both clocks at 100 MHz. Chains 0 to 6 hold ``clk`` flops, about 970 each, and
chain 7 holds about 200 ``hclk`` flops (estimates). Synchronizer flops are not
on a chain. During shift every SRAM is disabled and every clock gate is open.

Hand-off views
--------------

========  ======================================  ===================  ===============
view      contents                                per                  state
========  ======================================  ===================  ===============
GDS       the layout with the SRAM and cell       outline              not yet built
          layouts merged
LEF       abstract with pins and obstructions     outline              not yet built
Liberty   timing model of the block               outline and corner   not yet built
                                                  (SS, TT, FF)
netlist   routed netlist with scan chains, clock  outline              not yet built
          tree and buffers
SPEF      parasitics of the routed layout         outline and corner   not yet built
SDC       the block's constraints                 mode (``func``,      written, not
                                                  ``scan_shift``)      yet handed off
========  ======================================  ===================  ===============

``make gds views`` builds the views of one outline (``OUTLINE=base`` or
``OUTLINE=shrink``) from a clean checkout, and ``make signoff`` builds both
and runs the sign-off command on each.
The routed views are not yet built. The flow has no clock tree, routing or
final stage yet, so those targets stop with an error, and there is no GDS,
LEF, Liberty, routed netlist or SPEF. The die sizes above stay estimates until
the first synthesis. The constraints for both modes are written and go with
the other views.
