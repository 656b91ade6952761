r50: openers after one-segment codewords, the rate over 256 seeds, and a limit repair on the routed wires
=========================================================================================================

At the reset codeword size the slice still lost an edge now and then with
five busy channels (run r47). This run widens the bench's rate list to
seeds 1 to 256 of the four loads, finds what the lost edges have in common,
mends most of them in the filler's hot set and the cutter's fetch choice,
lays both outlines out from the new RTL and signs them off. The reduced
outline's layout needed a limit repair on its routed wires, which is now a
stage of the flow.

Changes
-------

=========  ==============================================================
commit     change
=========  ==============================================================
3457085    bench: ``make bench-rate`` over seeds 1 to 256 of the four loads
           under both simulators, its list written in the build folder
           from ``RATE_LOADS`` and ``RATE_SEEDS``
c977771    filler: the hot set also marks the first later opener whose
           next segment keeps its codeword open; cutter: a hot queue whose
           next segment closes its codeword fetches at rank 3, and a packet
           still on its way counts as leaving room
c7652f3    flow: stage ``11_limits`` repairs slew and capacitance on the
           ECO's extracted wires where they fail
6658859    bench: ``make bench-misses`` lists the 8 pairs that still fail
=========  ==============================================================

Lost edges
----------

A monitor printed the state around each lost edge (a debug copy of the
bench, not committed). On 92f9c25 three kinds were seen:

- With 16 busy queues of 64-byte packets, two channels opened a codeword on
  a queue with no next packet in hand. Each had met a run of queues whose
  codewords open and close on one segment, queues that had run dry during a
  long codeword and were refilled by a direct take, whose cost closes its
  codeword. The openers then moved on every turn. The queue that opened the
  next long codeword became hot only as second opener, two turns ahead, and
  its fetch at rank 2 lost to fetches for the one-segment openers, which
  need no packet until their next opening, while replacements took almost
  every read. Seed 134 of the 64-byte load in Verilator::

      PK 5553 c3 p6 open close own1     PK 5554 c4 p6 open own0
      PK 5558 c3 p7 open own0
      LOST 5562

- With mixed packets, the guess that a packet still on its way is as long
  as the one that S2 took said that it fills after a long packet, so the
  pick asked for no replacement. The need was seen only at the answer, the
  fetch went a turn late, and the open queue stayed one packet behind for
  the rest of its codeword.
- In a few edges the open codeword's queue had run dry in the pool, and its
  next packet's cost came through the load path.

Measured over 8,000 edges of the 64-byte load, rank 0 (replacements) took
about 7,090 pool reads, rank 2 about 570, and the read was idle about 310
times for want of a candidate.

Fetch changes tried
-------------------

Each line is one change on 92f9c25, run in Verilator over seeds 1 to 256 of
the four loads (1,024 pairs; 7 fail on 92f9c25). Partial screens are marked.

==========================================================  =================
change                                                      pairs failing
==========================================================  =================
second packet for the open queue in its answer's cycle,     7 (other seeds)
from the length read a cycle ahead
open queues not being picked ranked above replacements      380
both of the above                                           376
open or hot queues fetch a second packet whenever not       123
busy, with the guess
opener and open queue first packets above second packets    12
urgent open queues above replacements                       392
a sixth, lowest rank fetching ahead for open queues and     33 (176 for open
openers while six entries are free                          queues alone)
rank 0 ordered by when each channel was last served         17 in 363, stopped
rank 2 only for queues whose codeword stays open            11
a replacement the pick could not ask for (pool count 0)     8
asks in the next cycle
late answer costed in L1 in its cycle, with the rank-2      9
filter and a held replacement
later opener marked hot (filler)                            5
hot queues whose codeword closes moved to rank 3            11
both                                                        4
later opener and the guess that leaves room                 3
all three (commit c977771)                                  2
==========================================================  =================

Reordering among replacements and open queues moved lateness from one
channel to another and made it worse, since a late queue that drops to a
lower rank slows its own channel and leaves reads to the healthy ones.
Commit c977771 takes the three changes that removed lost edges without
adding fetches.

The rate before and after
-------------------------

``make bench-rate`` (1,024 load and seed pairs, each under both
simulators):

==========================  ========================  ========================
load                        92f9c25                   c977771
==========================  ========================  ========================
16 queues, 64 bytes, fed    30 pairs (26 four-state,  5 (four-state)
                            4 Verilator)
16 queues, mixed, fed       9 (6 four-state, 3        3 (1 four-state, 2
                            Verilator)                Verilator)
16 queues, mixed, ahead     0                         0
3 queues, mixed, fed        2 (four-state)            0
all                         41 of 1,024, one to       8 of 1,024, one edge
                            three edges of 8,000,     each, 0.9999
                            0.9996 at the worst
==========================  ========================  ========================

At 16mf seeds 32 and 226 a channel's symbol also ends inside the window. At
16x64f seed 36, the one 64-byte pair left that was read with the monitor,
both open queues had run dry in the pool and their last packets came late
through the load path. The other pairs were not read. These eight are the listed
misses. The twelve bench runs pass in both simulators, among them
``weights_one``, ``weights_five`` and ``rate_reload`` at their seeds, and
``make bench-cases`` passed.

Layouts
-------

Synthesis gives 87,480 cells (87,213 on 92f9c25). Both outlines were laid
out side by side at 8 threads from 16:14 UTC.

=========================  ======================  ======================
flow report                base                    reduced
=========================  ======================  ======================
placement                  55.4%, +23.7 ps SS      62.5%, middle band
                                                   58.9%, +18.8 ps SS
global route               +9.1 ps SS              -77.8 ps SS
detailed route             +42.9 ps SS, 397        -55.9 ps SS, 397
                           markers                 markers
ECO                        +49.5 ps SS, hold       +3.8 ps SS, hold
                           +25.5 / +7.8 ps, no     +23.5 / +5.2 ps, 3 slew
                           limit violation         violations
limit repair               passes through          +3.5 ps SS, hold
                                                   +23.5 / +5.7 ps, no
                                                   limit violation, 397
                                                   markers
final cells                107,715                 108,929
=========================  ======================  ======================

The reduced outline's detailed route failed setup on the pool's write issue
(``u_pool.held_bank[0]`` to ``u_pool.pair_wr_data[510]``, -55.9 ps), which
the ECO repaired. Its ECO then routed two nets round a crowded spot,
``net34774`` 199.9 um long between pins 42 um apart and ``net38084`` 169.3
um, and three pins ended past the 320 ps slew limit::

    load_slew38102/A                      320.00  372.48  -52.48 (VIOLATED)
    u_pool._06593_/B1                     320.00  322.67   -2.67 (VIOLATED)
    u_cutter._44420_/A1                   320.00  322.56   -2.56 (VIOLATED)

The new stage repairs them on the extracted wires (one cell resized, two
buffers). Its first route of the changed nets left 9,784 markers, mostly M1
spacing on nets it never touched, which its first mending round routed
again with nearly every net; three passes then cleared the M1 crossings and
left the 397 markers at the maps' pin faces. The base layout that sign-off
read was made before the stage existed. After its sign-off the base was laid
out again from 11_limits on with the flow of c7652f3: the stage found no
limit violation and passed the database on, and ``final.def``,
``final.gds`` and ``final.v`` came out byte for byte the same.

Sign-off
--------

The two whole sign-off runs ran one after the other with seven jobs, the
base's from 16:31 to 17:27 UTC on its layout of c977771, the reduced
outline's from 17:27 to 18:19 UTC on its layout of c7652f3::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

On both the routing check is open on the four pending M4 items alone (368
shorts, 151 spacing, 36 corner spacing and 2 end-of-line keep-outs, all at
the maps' pin faces), its wire trace finds 0 shorts and 0 open nets (of
109,728 signal nets on the base, 110,985 on the reduced outline), and LVS
passes all seven items.

=============================  =========================  =========================
sign-off figure                base                       reduced
=============================  =========================  =========================
setup, func, SS                +55.7 ps (a queue manager  +29.6 ps (``hresetn`` to
                               E5 queue register into     ``hreadyout``; registers
                               the tail table's write     +30.5 ps, the same kind
                               data; ``hresetn`` to       of path as the base's)
                               ``hreadyout`` +58.0 ps)
setup, func, TT / FF           +117.8 / +150.8 ps         +105.6 / +148.0 ps
setup, scan_shift, SS          +6,361.3 ps                +6,344.1 ps
hold, SS / TT / FF             +25.1 / +14.2 / +4.3 ps    +23.2 / +11.9 / +5.4 ps
worst hold at FF               the pool's pair write      a handoff slot's modem
                               data into bank 1's data    register into another
                               input (macro timed with    slot's scan input
                               its typical view)
worst slew                     268.7 ps                   283.4 ps (limit 320)
IR drop, VDD / VSS             1.57% / 1.27%              1.49% / 1.32% (limit 3%)
port skew, ``clk`` SS          14.6 ps                    12.1 ps (limit 55.6)
clock slew, TT                 26.5 ps                    27.4 ps (limit 60)
wire length                    1,169,082 um               1,268,527 um
mutants, all / control         86.7% / 75%                86.7% / 75%
=============================  =========================  =========================

The mutant check passed on both outlines with survivors 0, 21, 22, 28, 92,
99, 102, 105 and 110. Survivor 28 is new: bit 9 of ``bits & upper``
inverted in channel 3's choice of the later opener (``g_hot[3].lasting``),
which changes only which queue is hot, and no bench run catches it.
``make mutant-proofs`` passed on the RTL of c977771 for 92, 102 and 110.
Sign-off's RTL check passed on both and notes that 3,958 (base) and 3,922
(reduced) of 61,132 compare points rest on 20,000 random cycles.
``runs/signoff.csv`` is the record of these two runs.

After the base's run, ``compare-pins`` (318 kept pins, 98 south pins moved
up 7.020 um) and, on each outline, ``check-floorplan``, ``check-vt`` (20.9%
base, 18.7% reduced), ``scan-sim``, ``x-sim``, ``check-cases`` and
``check-cases-slow`` passed. The reduced outline's floorplan check passes
its middle band at 58.9%.

What this run did not do
------------------------

- ``make signoff`` did not run as one target. Its parts ran one by one in
  the session's build folder, which held the stages of r49, and no layout
  was made from an empty build folder or a new checkout.
- The rate loads ran at ``CHANNELS`` = 6 only, the one configuration the
  bench builds.
- No test catches mutant 28. The eight pairs that still lose an edge stay
  as listed misses.
- The fetch changes in the table above were tried in scratch copies of the
  tree with a debug monitor in the bench, and none is kept.
- ``.ci/run`` passed with an empty ``HOME`` in clean clones of commit
  6658859 (8 minutes) and of commit cfead48 (5 minutes), which adds this
  record's first version, the documents and the sign-off record.
