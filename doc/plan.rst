Aktobe-DPS specification
========================

Aktobe-DPS is one downstream profile scheduler slice of a DOCSIS 3.1 CMTS MAC
chip. It takes packet descriptors from the MAC queueing block, looks up the
current profile of each descriptor's modem on its channel, queues the
descriptor by channel and profile, cuts packets into LDPC codeword segments
and decides, for every OFDM symbol of every channel, which profile's segment
goes next. The top module is ``dps_slice``. It is built in the ASAP7 kit for
900 MHz on ``clk`` at the slow corner (SS, 0.63 V, 100 C), with an AHB-Lite
configuration port on the 400 MHz fabric clock ``hclk``, which is asynchronous
to the core. The block holds about 50,000 placed cells and 20 SRAM macros and
is closed flat as one level. Once the base outline closes, the same
synthesized netlist is laid out again in an outline that gives up a strip of
6% of its height along the south edge.

What is seen at the ports and registers is fixed by the interface
specification. This document says how the design meets it, and gives the
floorplan, the clocking and the derivation of the main sizes and margins. The
floorplan is derived from the measured areas of the frozen netlist. Elsewhere,
a figure marked as an estimate dates from before the first synthesis, and the
section Measured figures keeps the measured values.

The size is set by the parameter ``CHANNELS``, planned as 8 and accepted from
6 to 8. Queue ``q`` is ``chan * 16 + profile``, so 8 channels fill the 128 rows
of the head and tail tables.

Units
-----

====================  =========================================================
module                job
====================  =========================================================
``dps_ahb_slave``     AHB-Lite front end on ``hclk``, request and response
                      handshake with the core
``dps_regs``          core registers (control, weights and cost factors,
                      status, counters)
``dps_classifier``    modem map lookup, pending change, map write-back, AHB
                      access to the map
``dps_handoff``       the 16 handoff slots and their park lists
``dps_queue_mgr``     enqueue, dequeue, free list, head and tail tables,
                      credit returns
``dps_pool``          the 16 pool banks, write buffer, bank output registers
                      and read mux tree
``dps_cutter``        per-queue packet state, segment lengths and costs, the
                      divider for shortened segments
``dps_filler``        per-channel remainder, the one-cycle pick, channel
                      choice, NCP entries
memory wrappers       ``dps_sram_2048x39``, ``dps_sram_256x64``,
                      ``dps_rf_128x64``
cell wrappers         ``dps_clock_gate``, ``dps_sync`` (two stages),
                      ``dps_reset_sync``
====================  =========================================================

Every port is registered at the edge, and six outputs also pass one gate.
``desc_ready``, ``cap_ready``, ``seg_valid``, ``ncp_valid`` and ``crd_valid``
are ANDed with the output of the core reset synchronizer, and ``hreadyout`` is
ORed with the inverse of ``hresetn``, so that each is idle from the moment its
reset asserts, including at the first edge. ``hreadyout`` takes the pin rather
than the synchronizer output, because the front end takes a transfer in the
first cycle after ``hresetn`` rises, while the synchronizer still holds the
reset. On a valid/ready link the ready output comes from a register and the
valid input is taken into a skid register.

Pipeline and latency
--------------------

A descriptor passes six enqueue stages (E0 to E5), two cutter stages (C1, C2),
the filler's pick (F1) and the output register (O1). The table shows a
descriptor whose queue and channel are idle.

====  =====  ==================================================================
edge  stage  work
====  =====  ==================================================================
0     E0     descriptor taken into the input register, ``chan`` and ``len``
             checked
1     E1     map address registered into ``u_map0`` (even modems) or
             ``u_map1`` (odd modems), tracker compares modem and channel
2     E2     map word registered, channel's profile selected, pending change
             checked, written-back words forwarded from the two younger stages
3     E3     queue number known, second tracker compare and decision,
             tail-table read address registered
4     E4     tail row out, forwarded from every tail write issued on or after
             its read edge
5     E5     pool write into the queue's spare slot, tail-table write, an
             empty queue's cutter state loaded from E4
6     C1     cutter forms the first segment and starts its cost
7     C2     cost written into the filler's context, channel chosen for the
             next cycle
8     F1     pick
9     O1     segment command and NCP entry registered at the ports
====  =====  ==================================================================

The latency limit is the specification's 11 cycles, counted as in the
interface specification, section Latency. We count from the edge that takes
the descriptor (edge 0) to the edge that loads the O1 register with its first
segment command (edge 9), which gives 9 on a quiet slice and leaves two cycles.
Two cases use part of that margin or would exceed it:

- A descriptor that takes a pending change is held two cycles in E3 (section
  Handoff), so its latency is 11 on a quiet slice and at most 11 with five
  other channels busy.
- With the other seven channels busy, plain round robin can serve the
  descriptor's channel up to seven cycles after its cost is known, which would
  give 16. A channel whose queues were all empty and whose first packet's cost
  has just become known is therefore chosen ahead of the round robin. The
  chooser takes the C2 stage's valid flag, so that channel is chosen on the
  edge that writes the cost.

A handoff release holds E0 to E3 while it splices (section Handoff), and a
descriptor in those stages is later by the length of the hold.

A descriptor that arrives while its queue's only packet waits for its pick is
written to the pool. If that packet is picked before the fetch returns, the
descriptor's packet comes back as a load and gets its first cost through L1
or S1 (section Queues). With six channels its latency is then at most 27
edges, when its queue is the only one of its channel with packets, no other
queue fetches, no segment is being sized, every other channel holds packets,
and ``seg_ready`` and ``ncp_ready`` are high:

====  =============================================================
edge  work
====  =============================================================
5     pool write behind the waiting packet
8     fetch requested, at the latest (edge 7, or 8 when the waiting
      packet is picked on edge 6)
14    the packet waits in the prefetch buffer as a load, six cycles
      after the request
18    S1, after at most three cycles of waiting
20    first cost in the filler's context, through S2 and S3
26    F1, after at most one turn of each other channel
27    O1
====  =============================================================

On a quiet slice, a descriptor taken one to four edges behind its queue's
only packet, in a codeword that stays open, is fetched without waiting: by
the cycle in which it reaches the pool, as a next packet ahead of the pick,
as the pick's replacement, as the replacement that the pick still owes, or
as the fetch of a queue with no packet. It leaves 17 edges after it was
taken (run r52).

Discarded descriptors (``chan`` at or above ``CHANNELS``, or ``len`` of 0)
pass the pipeline as bubbles. They take no pool slot, and their credit is
returned at E1.

The decision loop
-----------------

The filler serves one channel a cycle. For every channel with an open symbol it
keeps the remainder (20 bits), a rotating pointer over the 16 profiles, one
weighted round-robin credit a profile (8 bits) and the profile of the open
codeword, if any. For every queue it keeps the next segment's cost (21 bits)
and an eligible flag. Costs, flags and credits are flops beside the filler,
and no SRAM read lies inside the loop.

The channel is chosen one cycle ahead by round robin among the channels with an
open symbol that have a candidate in the next cycle or are due to end, with a
first packet after idle ahead of the round robin. The wish of each channel
applies the credit mask as the loop will, so a channel whose eligible queues
wait for the credit of a queue still working out its cost is passed over, and
the wish of the channel in the loop is formed as after its pick. In its cycle the
chosen channel is served by rules 1 to 5 of the interface specification,
section Scheduling. The loop evaluates them side by side:

- the channel's 16 costs are compared with and subtracted from the remainder
  in 16 parallel units,
- the fit mask is the eligible mask, the credit mask and the compare results
  together, with the credit mask dropped (and all 16 credits reloaded from the
  weights) when no queue of the channel that holds a packet has credit. A
  channel new to the loop takes that test from its channel choice, registered
  with the wish. A channel kept in the loop reads it from a held mask, which
  is registered with the costs from the cutter's backlog flags and the
  eligible flags,
- a rotating priority pick finds the first fit at or after the pointer (rule
  2) and the first eligible queue with credit (rule 3),
- an open codeword narrows the candidates to its own queue (rule 1),
- the winner's remainder, the pointer and the credits are written back.

Rule 4 reads the channel's pending flag in the decision cycle. The flag takes
E0 to E3 from the classifier's stage registers as they stand, and E4, E5, the
handoff slots and the cutter's queues from registers one cycle old, which the
stages before them cover. A descriptor taken on the edge before the decision
therefore keeps the symbol open. The flag passes the channel decode of E0 to
E3, two OR levels and the 8 to 1 channel select, and it joins the end
decision after the compare units, so it has to arrive only before their
results.

The wish of each channel to be served and its first-packet flag are registered
a cycle ahead, so the choice made in a cycle does not see that cycle's pick. A
channel chosen ahead of the round robin usually has one packet, and choosing it
again would give it a turn with nothing to pick. The choice therefore leaves
out the channel in the loop when it was chosen ahead of the round robin and its
turn is not held. The mask is a flop one-hot ANDed with the loop's go signal,
so it adds one gate level in front of the channel's round-robin pick and keeps
the pick of the queues out of the choice. A stream of first packets on two of
five channels gave 0.55 decisions per edge without it.

The wish read by the choice after that is a cycle old as well, and it still
shows the queue just picked. We leave the channel out of that choice too when
none of its queues but the picked one is eligible or about to be, which is the
test that forms the wish itself. The loop's own eligible flags would miss a
cost written in the loop cycle and cost a single busy channel one turn. Without
the second mask a stream of one 64-byte descriptor an edge left two channels a
segment every ten edges, at 0.8000 decisions per edge.

The written remainder is what the next cycle reads, so the same channel can be
picked in two cycles running. When rule 1 fills a codeword or rule 3 opens a
shortened one, the loop only captures the remainder. The cutter works out the
segment's bytes (the remainder, less ``CW_OVERHEAD`` for rule 3, times 16 over
the cost factor, rounded down) in a divider over about six cycles outside the
loop. The channel's end entry follows that segment's NCP entry. Picks on other
channels go on meanwhile, and the shortened command takes the first free
output cycle.

One cycle is enough for the loop (estimate, at about 28 ps a gate level for an
LVT NAND2 at SS with 20 ps input slew and 3 fF load):

=====================================================  ======  ==========
step                                                   levels  ps
=====================================================  ======  ==========
channel context mux, 8 to 1, select from a flop        3       90
16 compare-and-subtract units, 21 bits                 8       230
eligibility, credit and rule masks                     2       50
16-way rotating priority pick                          6       170
write-back of remainder, pointer and credits           4       110
wire across the filler, about 40 um                            80
total                                                  23      730
logic and wire in the cycle (section Timing budget)            about 920
=====================================================  ======  ==========

A queue picked in cycle ``t`` is eligible again from cycle ``t+4``. The pick is
registered at edge ``t``. At ``t+1`` the cutter advances the queue's packet
state, at ``t+2`` (C1) it forms the next segment, at ``t+3`` (C2) the cost
reaches the context, and at ``t+4`` the queue can be picked. The extra cycle
against a first packet's path is the cutter's update, which cannot follow the
pick in the same cycle because the loop fills it. A queue also has at most
one dequeue outstanding, and its pool fetch takes four cycles (pair address
register, bank, pair output register, head update), so it fetches at most one
packet every four cycles. With five busy channels a channel is served every
five cycles, and under rule 1 its open codeword's queue is picked on each of
those turns. One decision a cycle at every spread of the backlog therefore
rests on the cutter holding the next packet of every queue that its channel
will turn to, before the turn (section Queues).

Each pick that closes a codeword can produce the codeword's NCP entry and, at
a symbol end, the end entry as well. The entry waits for the close because a
rule 1 fill can still shorten a codeword that an earlier pick opened, so the
filler keeps the start of each channel's open codeword (20 bits a channel) for
it. The NCP output at the east end holds a four-entry queue for
this, and the filler stops picking while the segment or NCP output cannot take
a command.

Queues
------

Each of the 128 queues is a linked list in the pool with a spare slot at its
tail. An enqueue writes the descriptor and a newly allocated next pointer into
the spare slot in one write, and the new slot becomes the spare. A dequeue
reads the head slot, moves the head to its next pointer and frees the slot.
Every enqueue is one pool write and every dequeue one pool read, with no
read-modify-write.

The tail table (``u_tail_table``) holds the enqueue side of each queue, its
spare slot and its enqueue count. The head table (``u_head_table``) holds the
cutter side, its head slot and its finished count, where a packet is finished
when the filler picks its last segment. Each table does one read and one masked
write a cycle.

Following a queue's list takes two cycles, because the next pointer goes from
the bank output register straight back to the pool address and the head table
is not in that path. The read data then passes a two-level mux tree with a
register between the levels. The head table holds each queue's current packet, and
a 24-entry prefetch buffer in the cutter holds next packets until they become
current. A direct take is written into the head table a cycle after its
enqueue, from registers, so that promotions from the buffer wait only for
direct takes and never for ordinary enqueues.

A packet that reaches a queue with no current packet gets its first cost in
stage L1 in every cycle without a direct take, and in S1 when two such packets
wait or a direct take holds L1. Both candidates of L1 are worked out side by
side and the direct take selects between them last, because it comes from a
lookup of the enqueued queue. An enqueue into a busy queue therefore leaves L1
to the loads, and a load does not cost a pick while enqueues arrive every
cycle.

S1 is free only in a cycle without a pick, and a stream of direct takes beside
five busy channels can keep both stages full for as long as the stream lasts.
A load that has waited two cycles therefore claims S1 when a pick holds S1 and
the enqueue of its third cycle is a direct take. The cutter drops
``cut_ready`` for that cycle, the filler makes no pick in it, and the load
takes L1 or S1 in the next. A load waits at most three cycles and has its
first cost worked out in the fourth, unless the rest of a sized packet waits
beside it, which goes first. The claim costs one decision. Only a load behind
three or more direct takes in a row, with a pick in every cycle, needs it.

The cutter tells a direct take a cycle ahead from the descriptor in the queue
manager's E4, whose queue it looks up in the same flags as the enqueue. A
queue whose last packet leaves S2 on that edge counts as empty. An enqueue
into a busy queue leaves L1 to the load and makes no claim, since the pick
withheld for it would be lost. A splice or an enqueue of the same cycle can
still turn a guessed direct take into a pool enqueue, and that claim then
costs a decision for nothing. A load that has waited three cycles claims S1
on any enqueue.

Only hot queues prefetch. The filler marks as hot, for each channel, the queue
of the open codeword and the two profiles that rule 2 would pick next, found
from the queues that hold a packet with the channel's credits and pointer, and
flags the first of the two as the opener. When the first opener is the last
queue of its channel with credit, the credits are reloaded before the next
opening, so the second is taken from every queue with a packet, counting on
from the profile after the first. The first later opener whose next segment
leaves its codeword open is hot as well. A queue that ran dry and was refilled
by a direct take opens a codeword that closes on its first segment, so a run
of such queues moves the openers on every turn, and the queue after the run
would otherwise become hot only two turns before its opening. For each queue
the cutter keeps two flags from the last cost it worked out (the next segment ends its packet, and
it does so without closing its codeword) and a third that tells whether its
first next packet may reach the end of its codeword. For each channel it keeps
the room that the open codeword will have left after its queue's next
segment. A fetch takes six cycles from the request to the buffer, and the open
queue of a busy channel is picked every five. The cutter asks for packets as
follows:

- A hot queue whose next segment ends its packet fetches one next packet. A
  queue with no packet asks again only after the answer to its last request,
  because a second packet fetched then would be a next packet that no pick
  has asked for.
- A hot queue whose next segment ends its packet and leaves the codeword
  open, and the opener whenever its next segment ends its packet, fetch a
  second one, so that the pick after it also finds its packet. The second
  request waits until the first packet is in the buffer and is known to end
  with room left in the codeword, unless no other queue of the channel holds
  packets. Such a second packet is fetched only for the open codeword's queue,
  or on a channel where at most one queue holds packets: with more, the hot
  set moves on before it is used, and the entries it holds are missed by the
  open codewords. The first packet of the open codeword's queue is compared with the
  channel's room as it arrives, and that of another queue with a whole
  codeword. After every pick the queue's first next packet is compared again,
  a cycle after S2, with the room that S2 left.
- A pick that uses a next packet counts it as gone from S1. It asks for a
  replacement a cycle after the pick only when its segment leaves the
  codeword open and the packet behind it ends with room left. When the answer for that
  packet arrives in the pick's cycle, its own length decides: the queue
  manager passes on the length field that the pool reads beside the next
  pointer, a cycle before the answer, and the cutter compares it with the
  room a cycle ahead. A packet still on its way otherwise counts as leaving
  room. A guess that it fills would ask a turn late and, with mixed sizes,
  leave the open queue a packet behind for the rest of its codeword, while a
  packet fetched on a wrong guess the other way only goes back to the pool.
- A pick that takes its queue's only packet, while the next pick of the
  codeword needs another, asks for it at the rank of a replacement, since
  that pick is one turn away.

A guess can still fetch a next packet that its codeword does not reach, and
with sixteen busy queues a channel its queue opens a codeword again only
thousands of cycles later. Such packets go back to the pool. A fetched packet
keeps its pool slot until it becomes its queue's current packet, when S2 takes
it or it arrives for a queue with none, and only then is the slot freed and
its credit returned. While fewer than eight entries are free, the last next
packet of a queue outside the hot set goes back to the head of its queue,
whose head pointer moves back to the packet's slot. The list behind that slot
is untouched, so nothing else changes. Each entry keeps its slot number (12
bits), a flag that another entry of its queue follows it, and a hot flag that
is refreshed three entries a cycle. The return borrows the pool count update
of a fetch, so it goes only when no fetch was issued in the cycle before, and
the returned queue fetches nothing in its cycle.

A packet that arrives in the cycle in which S2 looks for it is taken by S2
directly. Without this bypass it became a load and reached the filler two or
three cycles later, which with 64-byte packets fed to sixteen busy queues a
channel cost about one decision in 30 (run r44).

Requests go in this order: a replacement asked for by a pick, any packet for
the open codeword's queue, a hot queue with no packet in hand, any queue with
no packet or a hot queue whose next segment closes its codeword, then a second
packet for a hot queue. A queue whose codeword closes on its next segment
needs its next packet only at its next opening, so it leaves the reads to the
openers whose codewords stay open. Prefetches other than replacements leave
two entries free for queues with no packet, which keeps a channel whose open
codeword waits for its queue's packet from blocking the others. Each of the five ranks takes its
round-robin choice on its own, and the first rank that has a candidate
selects among the five results, so that the rank test does not stand in
front of the round robin. A new entry's queue and order flag are written an
edge after the entry, from the request registers; the order flag is then
read from the queue's entry count, which by that edge holds the new entry.

The buffer holds at most two entries a queue, because each entry's order
flag says only whether another entry of its queue comes first. In the steady
state a busy channel holds one or two entries for its open queue, one or two
for its opener and one for the second profile to open, so five busy channels
need 15 to 25, and each entry whose packet has just become current stays until
its promotion a cycle or two later. We take 24 entries.

The bench's rate load (``rate_queues``) gives one decision per edge, over
2,000 edges with enqueues running, at 1, 2, 3, 4, 8, 12 and 16 busy queues on
each of five channels, with 64-byte packets and with mixed sizes of 64 to
1,518 bytes, at 256-byte codewords. At the reset size of 1,800 bytes, where
codewords close in mid-packet, 4, 8 and 16 busy queues a channel of 64-byte
packets filled ahead also give one decision per edge. The loads of
``rate_reset_cw`` keep five channels at about 200 queued descriptors (fed) or
fill them with 700 each ahead, over 16 or 3 busy queues a channel, with
64-byte packets or half of them 65 to 3,000 bytes long. Over seeds 1 to 256
they give one decision per edge at 1,021 of the 1,024 load and seed pairs in
both simulators, which draw other packets from the same seeds (run r51). At
the other three, all of the mixed fed load, a channel's symbol ends inside
the window, which the load is meant not to hold, and the bench fails them
on that before it judges the rate; they lose one or two edges of 8,000. With
64-byte packets the load needs a pool read for 27 of every 28 decisions, so
the pool's one read a cycle is about 97% busy and a late fetch is seldom
made up. A replacement whose pick could not ask for it, because the read
went to another replacement or the queue's next packet reached the pool only
after the pick, therefore asks first in the next cycle, the last one whose
answer still reaches the queue's next turn.

A pool read always wins its bank. A write that meets a read on its bank waits
in a four-entry write buffer, which reads also search. Two writes a cycle
leave the buffer, the oldest first, and an offered write that finds both
buses taken joins the buffer as well.

After every core reset an initialization pass writes all 128 head and tail
rows, gives queue ``q`` slot ``q`` as its spare with zero counts, and sets up
the spares of the 16 park lists and of the free list (slots 128 to 144). The
pass takes about 130 cycles, and ``desc_ready`` and ``cap_ready`` stay low
until it ends.

Free list and credits
---------------------

A counter hands out the never-used slots 145 to 4,095 after the initialization
pass. Freed slots go into a short free-slot FIFO that feeds the allocator
directly. When enqueue and dequeue rates differ, the FIFO spills to a linked
free list in the pool in groups. One free slot stores four free slot numbers
and the link, so each refill read gives five slots. Two group registers take
the refills, and allocation uses the one with fewer slots first, so the other
stays full while the emptied one waits about five cycles for its refill.
Allocation therefore keeps one slot a cycle.

Once the FIFO holds two slots, each further freed slot moves into a spill set
of five. A full set moves into an empty group register, or else is written to
the list in the first cycle in which the pool's write port has no enqueue
write or splice copy, as long as both group registers hold slots or the FIFO
holds two, so that E4 always finds a slot. While a full set waits, freed slots
stay in the FIFO. When the FIFO reaches twelve with E4 busy, E3 holds one
descriptor, which leaves the write port free two cycles later. A quiet slice
therefore holds at most one slot in the FIFO and four in the spill set, and a
stream that is taken on consecutive edges is held only after it has freed at
least twelve slots more than it allocated. The bench's ``spill_wait`` load
checks that a stream beside eleven fetches is never held (run record r33).

The slice returns one credit for every slot that it frees and one for
every discarded descriptor. After the initialization pass it sends the restart
entry with 3,951 credits, the pool's 4,096 slots less the 145 spare slots of
the queues, park lists and free list. ``desc_ready`` rises in the cycle after
the restart entry. It also falls while no slot can be allocated, while all 16
handoff slots are busy and the next descriptor needs one, while a release is
spliced, and when E3 holds a descriptor for a waiting spill set.

Handoff
-------

A pending change is taken by the first descriptor for that modem and channel
that reaches the classifier after software wrote it. The classifier writes the
new profile back into the map word and asks the tracker for a slot. It compares
each descriptor's modem number with the two younger stages and forwards a
written-back word to them.

The change-taking descriptor is held two cycles in E3, so that it reads the old
queue's tail row with forwarding from E4 and E5. Its slot records the modem,
channel, old and new profile, and that row's enqueue count as the mark. If the
old queue's finished count already equals the mark, no slot is used.
Otherwise the descriptor and every later one for that modem and channel are
parked in the slot's own linked list in the pool, which has its own spare slot
like a queue. The tracker compares modem and channel at E1 and again at E3,
against the slot table of that cycle, including a slot that opens or releases
in it.

A slot releases when the old queue's finished count reaches its mark. The
release holds E0 to E3, lets E4 and E5 finish, and splices the park list onto
the new queue by copying the first parked slot into the queue's spare slot.
The park list's spare becomes the queue's spare, and the first parked slot
becomes the park list's new spare, so the splice frees no slot and returns no
credit. The held descriptor's E3 decision is then made again. With all 16
slots busy, a descriptor that needs a new slot waits at the port. A second
change for a modem and channel with an open slot waits in the map until the
slot releases.

Memories
--------

========================  ===================  ===============  ========  ================================
instances                 macro                size (um)        um2       contents
========================  ===================  ===============  ========  ================================
``u_map0``, ``u_map1``    fakeram7_2048x39     20.33 x 166.60   3,387.0   modem map, even and odd modems,
                                                                          8 x 4-bit profile and a 7-bit
                                                                          pending change
``u_bank[0..15]``         fakeram_256x64       16.72 x 42.00    702.2     pool, 4,096 slots of next
                                                                          pointer 12, length 14, handle
                                                                          32, tag 6
``u_head_table``          fakeregfile_128x64   8.36 x 33.60     280.9     cutter side of each queue
``u_tail_table``          fakeregfile_128x64   8.36 x 33.60     280.9     enqueue side of each queue
========================  ===================  ===============  ========  ================================

The 20 macros take 18,572 um2 (maps 6,774, pool 11,236, tables 562). Every
macro has its signal pins on one long face in M4, with the read data at one
end and the address and clock at the other, and its supply in M4 stripes at a
0.768 um pitch. Read data is valid in the cycle after the read and goes
unknown while chip enable is low, so it is registered at once. The kit's
fakeram models OR a write into the old word and its fakeregfile model has
other ports than its LEF, so we model each macro ourselves with the LEF's pin
names. The SRAM Liberty views are typical only. Timing derates them by 10%,
and every figure that rests on them is an estimate.

Clocks and resets
-----------------

=========  ========  ==================  ===============  =========================
clock      port      period              uncertainty      domain
=========  ========  ==================  ===============  =========================
``clk``    ``clk``   1.111 ns (900 MHz)  33 ps setup,     all logic but the AHB
                                         8 ps hold        front end
``hclk``   ``hclk``  2.5 ns (400 MHz)    75 ps            ``dps_ahb_slave``
both       both      10 ns in            as above         scan chains 0 to 6 on
                     ``scan_shift``                       ``clk``, 7 on ``hclk``
=========  ========  ==================  ===============  =========================

Each reset enters through its own ``dps_reset_sync``, which asserts at once
and releases on the second edge of its clock. Every other flop has a
synchronous reset, because the ASAP7 scan flops have no reset pin, so each
clock must run while its reset is asserted. ``rst_n`` resets the core and then
starts the initialization pass. ``hresetn`` resets the AHB front end only.

Configuration registers live in the core domain. One request bundle (address,
write flag, write data) and one response bundle (read data, error) cross, each
held steady while a four-phase handshake passes through ``dps_sync``:

#. The front end loads the request bundle and raises ``req``.
#. The core sees ``req`` high through its synchronizer, performs the access,
   loads the response bundle and raises ``ack``.
#. The front end sees ``ack`` high, ends the AHB transfer with the response and
   drops ``req``.
#. The core sees ``req`` low and drops ``ack``. The front end starts the next
   request only after it sees ``ack`` low.

A third synchronizer carries the core's reset state to ``hclk``. While it is
asserted the front end answers every access to a core register or the map with
ERROR itself, without raising ``req``. It stays asserted until the tables are
written, about 130 ``clk`` cycles after the core's own reset releases, so an
access in the first cycle after ``rst_n`` rises gets ERROR and is not
performed. An access in
flight when the core reset begins also gets ERROR. The core clears its half of
the handshake in reset and afterwards takes a new request only once it has
seen ``req`` low, so no access is performed twice. A fabric reset alone clears
``req``, so an access in flight is performed at most once, and its answer is
dropped.

In the bench a register access completes after five to seven wait states and
a map access after seven to ten, so back-to-back register accesses start six
to eight ``hclk`` cycles apart (run r42). The bundles are
constrained to one ``clk`` period between the domains, and hold between the
domains is not checked, because no bundle bit changes while the other side
samples it.

Scan and clock gates
--------------------

Flops are synthesized without scan and replaced by scan flops after the
floorplan. The chains are stitched by location after the first global
placement.

=======  ========  ==============  =====================================
chain    clock     flops           contents
=======  ========  ==============  =====================================
0 to 6   ``clk``   about 970 each  every core flop
7        ``hclk``  about 200       the AHB front end
=======  ========  ==============  =====================================

No chain crosses a domain, so no lockup latch is needed. Synchronizer and reset
synchronizer flops stay off the chains. ``scan_en`` drives the test enable of
every clock gate and holds every SRAM's chip enable low, so shifting never
writes an array. ``test_mode`` makes both resets come straight from their
pins. A shift load takes about 970 cycles at 100 MHz, about 10 us (estimate).

Clock gates are ``dps_clock_gate`` (ICGx1) on these groups:

- the register file,
- the per-channel filler and cutter state,
- the handoff slots,
- the pool output registers.

Floorplan
---------

Main sizes
~~~~~~~~~~

The outline is fixed by the specification's die area goal of at most
46,682 um2 and a core aspect ratio of 4:1, of which 3.8 to 4.2 is accepted.
The cell area sets only the utilization. The floorplan script fails when the
die exceeds the goal, when the aspect leaves that range and when the
utilization passes its limit. The figures below are measured on the frozen
netlist at the floorplan (run r16).

=========================================  ==================================
figure                                     value
=========================================  ==================================
die area goal                              at most 46,682 um2
core height                                107.46 um (199 pairs of rows)
core width                                 428.976 um (7,944 sites)
core aspect ratio                          3.99 to 1
die                                        430.056 x 108.540 um, 46,678 um2
macro area                                 18,572 um2
free area                                  27,526 um2
standard-cell area with scan flops         12,100 um2
utilization before placement               44.0%
utilization limit                          50% (the flow holds 53%)
=========================================  ==================================

The die adds a margin of 0.54 um (two rows) on every side, which keeps the
maps' outer ends, where their clock pins sit 1.9 um from the corner, clear of
the die edge. The core height h solves (4h + 1.08)(h + 1.08) = 46,682, which
gives 107.36 um. It is rounded to whole pairs of rows so that the rails of
both outlines stay in step, and the width is then the widest on the site grid
that keeps the die within the goal.

The cell area counts every flop at its scan twin's area, because the swap
comes after the floorplan. Utilization is the standard-cell area over the
core area outside the macros. Its limit of 50% protects the reduced
outline's middle band, which has its own limit of 60% after placement. The
band held 55.4% with the base at 44.0% (run r16) and 57.7% with the base at
48.8% (run r41). It grows about half a point for each point of utilization,
so it would reach about 58% at the limit.

The limit of 50% is not met, and the floorplan stage and the floorplan check
hold 53% instead. This is a listed miss. The netlist fills 52.8% of the base
core before placement (run r51), because the cutter's prefetch and the later
rate and weight mends added cells after the die was fixed. The cost falls on
the reduced middle band, which placed at 62.6% in run r48, 58.9% in run r50
and 61.6% in run r51, against its own limit of 60%. That is a listed miss as
well.

The width is no longer set by the maps. The two maps lie turned at the two
ends of the north edge, and the centre gap between their read ports takes the
rest of the width, 95.78 um. The pool row below keeps the length that it had
in the outline of 2.7:1. Sixteen banks and two tables take 284.24 um and nine
channels of 7.664 um take the rest, 353.22 um in all. Each channel loses a
0.54 um halo on both pin faces, so 6.58 um of rows remain in it. The row is
centred, which leaves a corner 37.9 um wide at each end of the south band.

The pool row could also span the whole width with channels of 16.08 um. Its
write bus from the write buffer, which the placer put about 40 um east of the
centre, to the pair registers in the west half then crosses about 175 um of
banks, where M2 and M4 are blocked. In run r16 that layout placed with +74 ps
of setup slack but read -123 ps at global route before repair and -5.9 ps
after, on exactly those paths, while the centred row of 353.2 um read -4.8 ps
and +34.1 ps. The length of the row is therefore kept, and the extra width
goes to the centre gap, where the descriptor pins, the classifier and the
queue manager's centre logic are, and to the two corners of the south band.

Bands
~~~~~

The core has three bands, from north to south.

North, 21.06 um (the map's 20.33 um rounded up to 76 rows, and a 0.54 um halo on its pin face).
  ``u_map0`` (west, R90) and ``u_map1`` (east, MXR90) lie at the two ends of
  the north edge with their pins facing south. Their read-data ends face the
  centre gap, where the descriptor pins come in and the front half of the
  classifier sits. Their address and clock pins are at the outer ends, so the
  map address registers sit at the two ends of the middle band.

Middle, 44.28 um (the rest of the height, 37.26 um in the reduced outline).
  The logic. The cutter lies west of the centre, the filler east of it, and
  the classifier, tracker and queue manager control at the centre. The AHB
  front end, the handoff slots and the register file sit towards the west
  end, and the capacity and NCP port registers with the NCP queue at the east
  end. Weights and cost factors reach the filler and cutter through a
  register stage.

South, 42.12 um (the bank's 42.0 um rounded up to 156 rows).
  From the west, four bank pairs, the table pair and four more bank pairs,
  ``u_bank[0]`` to ``u_bank[15]`` in order, centred on the core. In each pair
  the west macro is turned R180 and the east one mirrored MX, so their pins
  face the channel between them and their read-data ends lie north, next to
  the middle band. The channels hold the pool logic, with the bank output
  registers and the first mux level at the north end and the address and
  write-data registers, the write buffer and the hold buffers further south.
  The tables (``u_tail_table`` west, ``u_head_table`` east, oriented like a
  bank pair) hang from the band's north edge, which leaves an 8.4 um strip
  below them for the segment port registers. The two corners beside the row
  take logic from the ends of the middle band.

Halos sit only on pin faces, 0.54 um deep on the maps, banks and tables. Rows
narrower than 14 um beside a macro get no tap cells from the stock tap
insertion, so the floorplan script gives every such row a tap of its own. The
floorplan script also fails when a macro or its halo falls outside its band.

Each table is moved toward the table channel, with the macros between it and
its end of the row, until the first M5 column beyond the inner edge of its
pins lies far enough away, 12 nm for the tail table and 17 nm for the head
table. A via from a nearer column puts its M4 pad on the ends of the table's
own supply stripes, which stop 24 nm inside the macro's edge. Each figure is
the one at which that table was seen with the fewest router markers in run
r16. The head table took 32 markers at 12 nm and 3 at 17 nm, and the tail
table took 13 markers and an M5 short at 17 nm and 2 at 12 nm.

Band densities
~~~~~~~~~~~~~~

The density of a band is the cell area placed in it, counted by the band of
each cell's centre, over its rows outside macros and halos, less the taps.
The reduced outline removes from the south a strip of at least 6% of the die
height in whole pairs of rows, 7.02 um (13 pairs). The frozen netlist is
placed again, the south band moves up with the edge, and the middle band
loses the 7.02 um. The table gives the placed figures of run r16.

========  ==============  ==========  ===========  ========  ==========  ===========  ========
band      height (um)     base rows   base cells   base      reduced     reduced      reduced
                          (um2)       (um2)        density   rows (um2)  cells (um2)  density
========  ==============  ==========  ===========  ========  ==========  ===========  ========
north     21.06           2,007       828          41.2%     2,007       1,043        51.9%
middle    44.28, 37.26    18,944      9,900        52.3%     15,941      8,826        55.4%
south     42.12           5,649       1,839        32.6%     5,654       2,709        47.9%
core      107.46, 100.44  27,526      12,567       45.7%     24,515      12,577       51.3%
========  ==============  ==========  ===========  ========  ==========  ===========  ========

The core row gives the utilization over the free area of each outline. The
reduced middle band must stay at or below about 60%. The placer aims at a
density of 0.60 everywhere, so in the base it leaves the bottom of the south
corners and of the channels nearly empty, and the south band holds only 33%.
In the reduced outline the rows average 51.3%, and the placer fills the
corners and channels further, which holds the middle band at 55.4%. A larger
cell area raises the three bands about alike.

Pins
~~~~

========  ====  ================================================  ======================  =====================
edge      pins  ports                                             layer and pitch         position
========  ====  ================================================  ======================  =====================
north     99    ``desc_valid``, ``desc_ready``, ``desc_data``,    M5, every third track   centred in the centre
                ``crd_valid``, ``crd_data``                       (0.144 um)              gap
south     98    ``seg_valid``, ``seg_ready``, ``seg_data``        M5, every third track   centred on the core,
                                                                  (0.144 um)              below the table pair
east      100   ``cap_valid``, ``cap_ready``, ``cap_data``,       M4, every second track  centred beside the
                ``ncp_valid``, ``ncp_ready``, ``ncp_data``        (0.096 um)              reduced middle band
west      119   ``clk``, ``rst_n``, ``hclk``, ``hresetn``, the    M4, every second track  centred beside the
                AHB-Lite group, ``scan_en``, ``test_mode``,       (0.096 um)              reduced middle band
                ``scan_in``, ``scan_out``
========  ====  ================================================  ======================  =====================

North and south pins skip the columns of the M5 straps. The east and west pins
lie beside the middle band of the reduced outline, a row clear of its south
and north bands (y 49.95 to 86.67 um in base coordinates), so in both outlines
they face the logic, and none lies in the bottom 6% of the east or west edge.
Both outlines share the base outline's coordinates, and the reduced die starts
at the top of the strip. North, east and west pins therefore keep the same
coordinates, and south pins keep their x positions and order on the raised
south edge. The floorplan script places macros and pins by query and by edge
from the outline's height, so both outlines come from the same script, and a
script compares the kept pins of the two.

Floorplan targets
~~~~~~~~~~~~~~~~~

The floorplan check in CI holds the placed design and the flow's settings to
these values.

=============================  ================================================
item                           target
=============================  ================================================
die                            at most 46,682 um2 in both outlines, the
                               specification's goal
aspect ratio                   3.8 to 4.2 for the base core
utilization                    at most 50% in the base outline before
                               placement (the check holds 53%, a listed
                               miss), above the base in the reduced one
middle band                    at most 60% of its rows after placement, in
                               both outlines
halos                          on pin faces only, 0.54 um on the maps, banks
                               and tables
macro orientation              maps R90 (west) and MXR90 (east), pins south,
                               pool pairs mirrored with pins facing their
                               channel
pin sides                      as in the table above, no north, east or west
                               pin in the bottom 6% of the east and west edges
scan chains                    8, chains 0 to 6 on ``clk``, chain 7 on ``hclk``
signal routing                 M1 to M7
=============================  ================================================

Power grid
----------

=======  =========================  ==========  ============  ==========  ==========
layer    use                        width (um)  spacing (um)  pitch (um)  direction
=======  =========================  ==========  ============  ==========  ==========
M1, M2   rails on every row         0.018                     0.54        horizontal
M5       straps                     0.12        0.072         5.4         vertical
M5       straps over banks, tables  0.12        0.072         1.08        vertical
M6       straps                     0.288       0.096         5.4         horizontal
M7       mesh                       0.544       0.20          10.8        vertical
M8       mesh                       1.6         1.2           10.8        horizontal
M9       mesh and supply pins       1.6         1.2           21.6        vertical
=======  =========================  ==========  ============  ==========  ==========

Each pitch holds one VDD and one VSS stripe. Signals route on M1 to M7, and
the grid takes about 6% of the M5 tracks and 12% of the M6 and M7 tracks
outside the pool row. The banks and tables keep their M4 supply stripes east
to west, and the dense M5 straps over them reach those stripes where they
cross. On the turned maps the M4 stripes run north to south beside the M5
straps, so they are reached from the M6 straps by via stacks. The block's
supply pins are its M9 stripes, which is where the chip grid lands, and the
static analysis feeds each net there.

The M6 straps start 2.241 um above the bottom edge of the core, so that no
pair lies within 1.5 um of the maps' pin face in either outline. At the
earlier offset of 0.513 um a pair lay on the face of the 4:1 base, and its via
stacks into the maps' M4 stripes took 136 router markers on M5 beside the
pins (run r16).

The reduced outline leaves out the M5 strap pair that lies within 3 um east
of the east map's west end, in the middle band only, so the straps beside
it stand 10.8 um apart there. The horizontal wires to the east crowd most at
that spot, because the cutter and the north end of the centre gap lie west
of it, the filler lies east, and the map leaves only M6 above its rows. With
the pair in place, its via stacks to the rails took M3 and M4 room on every
row there, and the router left four shorts and ten other markers on it
(run r47). Without it the reduced outline routes with the maps' pin-face
markers alone (run r48).

The limit is the specification's 3% per rail at SS, 18.9 mV of 0.63 V. The
drop is set by the pool row, whose 16 banks and two tables draw most of the
current (run record r12), and the outline of 4:1 keeps the row's length, its
macro grid and every pitch of the grid. The die is 430 um wide, so 20 pairs of
M9 stripes cross it, the outer ones about 5 um and 9 um inside the west and
east edges of the core, and the lower die only shortens the stripes. We
therefore keep the pitches. Sign-off's static analysis of the base layout of
run r16 reads 10.7 mV (1.70%) on VDD, at a clock buffer in the table channel,
and 7.5 mV (1.18%) on VSS, at the head table. VDD is worse than in r15 (1.21%)
because the table channel now lies midway between two VDD stripes of M9 (x =
203.7 and 225.3 um), where r15 had one 5 um from it.

Timing budget
-------------

=================================================  ===========
item at SS                                         ps
=================================================  ===========
``clk`` period                                     1,111
setup uncertainty                                  33
derate, 5% late on a path of about 1,100 ps        about 55
flop clock to output and setup                     about 100
left for logic and wire                            about 920
=================================================  ===========

Hold is checked at FF with 8 ps of uncertainty on ``clk`` and 75 ps on
``hclk``. SLVT cells may make up at most 32% of the cells, and LVT is free, so
SLVT is kept for the decision loop, the pool's next-pointer path and the map
address path. The long paths are fixed in the RTL:

- The decision loop holds only flops, a channel mux chosen a cycle ahead, the
  16 compare-and-subtract units and the rotating pick (section The decision
  loop).
- Pool reads are registered beside each bank pair and merged through the
  registered two-level mux tree. The next pointer crosses up to about 350 um
  of the south row from a bank output register to the address of another
  bank in one cycle, which is the longest wire of the design.
- Map reads, table reads and AHB paths to the centre have their own pipeline
  registers. The map address reaches the far ends of the maps, about 210 um
  from the centre, in one cycle.

Port budgets count from the mean clock arrival at the registers. What is left
inside the block is the period less the external delay and the setup
uncertainty.

========  =========================================  =====  ==============  ===============
edge      ports                                      dir    external (ps)   inside (ps)
========  =========================================  =====  ==============  ===============
north     ``desc_valid``, ``desc_data``              in     400             678
north     ``desc_ready``, ``crd_valid``,             out    450             628
          ``crd_data``
south     ``seg_ready``                              in     500             578
south     ``seg_valid``, ``seg_data``                out    500             578
east      ``cap_valid``, ``cap_data``,               in     550             528
          ``ncp_ready``
east      ``cap_ready``, ``ncp_valid``,              out    600             478
          ``ncp_data``
west      AHB-Lite inputs, on ``hclk``               in     1,100           1,325
west      ``hreadyout``, ``hresp``, ``hrdata``       out    1,100           1,325
west      scan and test pins                         both   30% of period
========  =========================================  =====  ==============  ===============

From that the port register's offset from the mean (at most 30 ps), its clock
to output or setup and the derate come off. The tightest, the east outputs,
keep about 360 ps for the wire from the register to the pin and the output
buffer into 5 fF. Inputs have a minimum external delay of 0, so an input
register whose clock arrives after the mean may need hold buffers on its pin
wire.

The ``clk`` tree is rooted at the west edge. It reaches the east end about
355 ps later, which the budgets allow because they count from the mean. The
tree is built so that the port registers on all four edges arrive within 30 ps
of the mean, with clock-pin slew within 60 ps at the typical corner. The
``hclk`` tree serves the west end only.

Measured figures
----------------

The first synthesis and placement (run records r01 and r02) replace the
estimates above, and the frozen RTL gives the figures of the last two columns.
The layouts of run r15 (commit da96c32) follow the measured area at the width
of the maps, 2.7:1. Those of run r16 (commit a2dc36e) are fixed by the die area
goal at 4:1.

============================================  =================  ==========  ===========  ===========
figure                                        planned            r01, r02    r15 (2.7:1)  r16 (4:1)
============================================  =================  ==========  ===========  ===========
standard-cell area, synthesized (um2)         5,350 (estimate)   10,769      10,490       10,490
standard-cell area after the scan swap (um2)  5,350 (estimate)   12,497      12,100       12,100
synthesized cells                             50,000 (estimate)  67,130      67,604       67,604
placed cells, base                            50,000 (estimate)  74,403      74,039       74,737
final cells, base                             \-                 \-          80,135       80,991
flops                                         about 7,000        17,903      17,903       17,903
``CHANNELS``                                  8                  6           6            6
base core (um)                                353.2 x 86.9       353.2 x     353.2 x      429.0 x
                                                                 130.7       130.7        107.5
reduced core (um)                             353.2 x 81.5       353.2 x     353.2 x      429.0 x
                                                                 122.6       122.6        100.4
middle band density, reduced outline          60% at most        53.5%       53.5%        55.4%
============================================  =================  ==========  ===========  ===========

The cutter's prefetch for several busy queues a channel (section Queues)
changes the RTL after the frozen figures. Synthesis of commit 7ccce8d gives
77,564 cells, 18,984 of them flops, and 11,641 um2 of standard cells, against
67,604 cells and 10,490 um2 frozen. The cutter grows from 22,656 to 29,434
cells and the filler from 17,130 to 19,569. Synthesis estimates that the clock
is met with 7 ps to spare, on the path from the enqueue's queue number through
the direct-take lookup and the S1 load choice to the sizer. Its layouts at 4:1
are in run record r22.

The rate fix of run record r31 (the second request's wait, the second opener
after the last credit and the group register order) adds no flop. Synthesis
gives 78,111 cells and 11,691 um2 of standard cells, 50 um2 more than run
r22, and estimates 13 ps to spare on the path from the enqueue stage E5 to
the sizer.

The design fault fixes of run record r42 bring synthesis to 79,977 cells and
30,518.7 um2 with the macros. Synthesis builds two families of paths with time
in hand that only it reads (run record r43): 150 ps from the filler's cost and
remainder registers, which gives the sixteen compares of the decision loop a
wider carry network, and 40 ps into the cutter's entry queue and order flags,
the queues' entry counts and the divider's saturation flag. It then gives
80,656 cells and 30,573.1 um2 with the macros, and the base fills 49.8% of its
core outside the macros before placement.

The RTL at the head of the branch (commit a6a2be0, run record r51) gives
87,089 cells and 31,363.0 um2 with the macros in synthesis, of which the
cutter has 37,008 cells and 5,367.5 um2. The base fills 52.8% of its core
outside the macros before placement. Both outlines route with the markers
at the maps' pin faces alone, the reduced one without the M5 strap pair
beside the east map's west end (section Power grid, run record r48). The
reduced outline places its middle band at 61.6%, over its 60%, and its
global route uses the held-back share on 3,869 gcell edges; of the
congestion report's 3,536 entries, 2,307 lie in the south band under the
pool (run record r51). That outline has little room left for more logic.
