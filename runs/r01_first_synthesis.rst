r01: first synthesis and the choice of CHANNELS
===============================================

We synthesized the full RTL at the slow corner (LVT and SLVT, 1.111 ns, the
functional constraints) for each accepted channel count and took the count
nearest the planned 50,000 placed cells.

========  =======  ======  ===================  =========  ==========
CHANNELS  cells    flops   standard cells um2   SLVT       chosen
========  =======  ======  ===================  =========  ==========
8         79,160   21,443  12,801               6.1%
7         73,412   19,673  11,798               5.4%
6         67,130   17,903  10,769               4.8%       yes
========  =======  ======  ===================  =========  ==========

Cell area is the netlist's area less the 20 macros (18,266 um2 by their
Liberty views). The RTL is that of commit 00e00c2.

Cells by unit at CHANNELS = 6:

=================  ======  ========
unit               cells   um2
=================  ======  ========
cutter             22,224  3,629
filler             17,162  2,726
queue manager       7,698  1,554
pool (16 banks)     5,170  11,972
handoff             4,419    871
registers           4,155    863
classifier (maps)   1,878  6,993
AHB slave             176     35
top level           4,236    390
=================  ======  ========

Every count is well above the plan's 50,000, so we set CHANNELS = 6, the
nearest. The excess is flops. The plan counted about 7,000, while the design
has 17,903 at CHANNELS = 6: per-queue costs, credits and eligibility beside
the filler (about 4,300), the cutter's per-queue packet state and its
prefetch buffer (about 4,800), the 96 scheduling registers (about 2,100), and
the heads and finished counts of the queue manager and the handoff tracker.
About 4,800 inverters follow flop outputs, because the kit's flops have only
an inverting output and synthesis keeps register polarity for the
equivalence proofs.

An earlier pass of the RTL gave 90,518 cells at CHANNELS = 8, with every
per-queue array built for 128 queues. Sizing those arrays by CHANNELS and
removing duplicate registers brought it to the figures above.

What this leaves open: at 44% utilization the outline comes out 353 um wide
and 130 um tall, about 2.7:1 instead of the requirement's 4:1, because the
width is set by the map macros and the height by the measured area. The
sizes stay within the specification's ceiling of 100,000 cells.
