Aktobe-DPS interface
====================

The slice takes packet descriptors from the MAC queueing block, queues them by
channel and profile, and sends one segment command for every part of a packet
that goes into one LDPC codeword. The PHY framer grants capacity one OFDM symbol
at a time and receives a next-codeword-pointer (NCP) entry for every codeword
that starts in the symbol, followed by an end entry. Software sets the modem map
and the scheduling weights over AHB-Lite.

Everything below is seen at the ports. Internal timing is given only where a
test needs it.

Ports
-----

All ports but the AHB-Lite group are synchronous to ``clk``. The AHB-Lite group
is synchronous to ``hclk``.

==============  =====  =====  ==============================================
port            dir    width  use
==============  =====  =====  ==============================================
``clk``         in     1      core clock, 900 MHz
``rst_n``       in     1      core reset, active low, asynchronous assert
``desc_valid``  in     1      descriptor offered
``desc_ready``  out    1      descriptor taken when both are high
``desc_data``   in     80     descriptor
``crd_valid``   out    1      credit return
``crd_data``    out    16     credit count and restart flag
``seg_valid``   out    1      segment command offered
``seg_ready``   in     1      segment command taken when both are high
``seg_data``    out    96     segment command
``cap_valid``   in     1      capacity request offered
``cap_ready``   out    1      capacity request taken when both are high
``cap_data``    in     32     capacity request
``ncp_valid``   out    1      NCP entry offered
``ncp_ready``   in     1      NCP entry taken when both are high
``ncp_data``    out    64     NCP entry
``hclk``        in     1      fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``     in     1      fabric reset, active low, asynchronous assert
``h*``          \-     \-     AHB-Lite slave, 16-bit address, 32-bit data
``scan_en``     in     1      scan shift enable
``test_mode``   in     1      bypasses the reset synchronizers for test
``scan_in``     in     8      scan chain inputs
``scan_out``    out    8      scan chain outputs
==============  =====  =====  ==============================================

Every valid/ready link follows the usual rule: a transfer happens on a rising
edge of ``clk`` at which both are high, valid is never withdrawn before the
transfer, and the data holds while valid is high. The slice's own ready outputs
come straight from registers and never depend on the valid input in the same
cycle.

Descriptors
-----------

=========  ======  ==================================================
bits       field   meaning
=========  ======  ==================================================
11:0       modem   modem number, 0 to 4095
14:12      chan    downstream channel, 0 to ``CHANNELS``-1
28:15      len     packet length in bytes, 1 to 16383
60:29      handle  buffer handle, returned in every segment command
66:61      tag     returned in every segment command
79:67      \-      ignored
=========  ======  ==================================================

A descriptor whose ``chan`` is ``CHANNELS`` or more, or whose ``len`` is 0, is
discarded. It takes no pool slot, its credit is returned at once, and the
``DROPS`` counter counts it.

The profile is not in the descriptor. The classifier reads it from the modem
map: descriptor D goes to queue ``chan * 16 + profile``, where profile is the
current profile of D's modem on D's channel.

Credits
-------

==========  ========  =====================================================
bits        field     meaning
==========  ========  =====================================================
12:0        count     number of credits returned, or the starting count
14:13       \-        zero
15          restart   1: the MAC sets its credit count to ``count``
==========  ========  =====================================================

The MAC may send a descriptor only while it holds a credit, and every
descriptor taken uses one. The slice returns one credit for every pool slot it
frees and one for every discarded descriptor, so ``count`` is 1 or 2 in an
ordinary return. A slot is freed when its packet becomes a queue's current
packet, either at once for a descriptor that finds its queue empty or later
from the pool. A packet fetched ahead of that keeps its slot, because it can go
back to the head of its queue, so the credits for the packets a queue holds
ahead of its current one come back only as they become current.

After every core reset the slice writes its tables (about 130 cycles) and then
sends one restart entry with ``count`` = 3,951. That is the pool's 4,096 slots
less the 145 spare slots: one for each of the 128 queues, one for each of the
16 park lists and one for the free list. The MAC replaces whatever count it
held with this one, because every descriptor it had sent is lost with the core
reset. ``desc_ready`` stays low from the reset until the cycle after the
restart entry.

The slice does not rely on the credits for its own safety. ``desc_ready`` also
falls while no free slot can be allocated, while all 16 handoff slots are busy
and the next descriptor needs one, while a handoff release is being spliced,
and while the free-slot FIFO has filled behind a waiting spill
set. The last can happen only after a stream has freed at least twelve slots
more than it allocated.

Segment commands
----------------

==========  ==========  =================================================
bits        field       meaning
==========  ==========  =================================================
31:0        handle      the packet's buffer handle
45:32       offset      byte offset of the segment in its packet
59:46       length      bytes in the segment, 0 only for a closing marker.
                        A closing marker has first and last 0.
62:60       chan        channel
66:63       profile     profile
72:67       tag         the packet's tag
73          first       the segment starts its packet
74          last        the segment ends its packet
75          open        the segment opens a codeword
76          close       the segment closes its codeword
77          short       the codeword closes before it is full
93:78       symbol      the channel's symbol number
95:94       \-          zero
==========  ==========  =================================================

A segment is the part of one packet that goes into one codeword. A codeword
holds ``CW_BYTES`` bytes and may hold segments of several packets of the same
queue. It closes when it is full, when its queue runs empty, or when its symbol
ends. Codewords never span symbols.

The symbol number counts the symbols of a channel from 0 after a core reset and
wraps at 65,535.

Capacity requests and NCP entries
---------------------------------

Capacity request:

==========  ==========  =================================================
bits        field       meaning
==========  ==========  =================================================
2:0         chan        channel
22:3        capacity    the symbol's capacity in cost units
31:23       \-          ignored
==========  ==========  =================================================

NCP entry:

==========  ==========  =================================================
bits        field       meaning
==========  ==========  =================================================
2:0         chan        channel
3           end         1: the symbol ends here
7:4         profile     the codeword's profile (0 in an end entry)
27:8        start       cost units used in the symbol before this entry
28          short       the codeword is shortened to fit the remainder (0 in
                        an end entry)
31:29       \-          zero
47:32       symbol      the channel's symbol number
63:48       \-          zero
==========  ==========  =================================================

A capacity request opens one symbol on its channel with ``capacity`` cost units.
The slice sends an NCP entry for every codeword that starts in the symbol, in
the order of its segment commands, and then exactly one end entry. The end
entry's ``start`` is the capacity used, and every symbol has one, even a symbol
with no codeword. The symbol number then advances.

A codeword's entry is queued by the pick that closes the codeword, because a
codeword that an earlier pick opened can still be filled by rule 1 (section
Scheduling). Its ``short`` is 1 exactly when rule 3 opened the codeword or a
rule 1 fill closed it.

A capacity request for a channel whose symbol is still open waits in the port
register with ``cap_ready`` low until that symbol ends, and holds up the
requests behind it. A request whose ``chan`` is ``CHANNELS`` or more is taken
and dropped, and ``CAP_DROPS`` counts it. A capacity of 0 gives an end entry
at once.

Costs
-----

The cost of a segment is its bytes times the profile's cost factor, in
sixteenths of a cost unit per byte, rounded up, plus ``CW_OVERHEAD`` when the
segment opens a codeword::

    cost = ceil(length * factor / 16) + (open ? CW_OVERHEAD : 0)

Factors and weights are set for every channel and profile. A factor of 0 is
taken as 1.

Scheduling
----------

Each channel with an open symbol keeps its remainder, a rotating pointer over
the 16 profiles, a weighted round-robin credit for each profile and at most one
open codeword. The filler serves one channel a cycle.

A queue is *eligible* when it holds a packet and the cost of its next segment
is known. After a queue's segment is picked in cycle t, the queue is not
eligible again before cycle t+4. At the ports two segment commands of one queue
can be three edges apart, because a pick whose head-table read is replayed
leaves one cycle later. A queue whose credit is 0 is masked. A queue holds a
packet while the cutter or the pool holds one of its packets. In a cycle with
a rule 2 or 3 pick, when no queue of the channel that holds a packet has credit
left, all 16 credits of the channel are reloaded from the weights (a weight of
0 is taken as 1) and the pick goes ahead with them. While a queue that holds a
packet has credit left, an eligible queue with credit 0 waits. The channel
choice below then passes the channel over, so the wait costs no cycle while
another channel has a candidate. A pick under rule 2 or 3 opens a codeword, lowers the winner's credit by one (not below 0) and moves
the pointer past it. A rule 1 pick continues a codeword that its queue has
already paid for and changes neither the credit nor the pointer. Weights
therefore count codewords, the unit of symbol capacity, and a profile's share
does not depend on how its packets split into segments. Pointers and credits
carry over from one symbol to the next. A core reset sets every pointer to
profile 0 and every credit to 0, so a channel's first rule 2 or 3 pick reloads
its credits from the weights.

In its cycle a channel is served by the first rule that applies:

1. A codeword is open on the channel. Only its queue is a candidate, and its
   credit is not checked. If the queue is not eligible, the turn is skipped.
   If its segment fits the remainder, it is picked. Otherwise the codeword is
   filled: the queue's next segment is cut to as many bytes as the remainder
   pays for (possibly none), the codeword closes shortened and takes the whole
   remainder, and the symbol ends.
2. Some eligible queue with credit has a segment that fits the remainder. The
   first such profile at or after the pointer is picked, its cost is taken
   from the remainder, its credit falls by one and the pointer moves past it.
3. Some eligible queue with credit exists, and the remainder is at least
   ``CW_OVERHEAD``. The first such profile at or after the pointer opens a
   codeword shortened to fit: its segment takes as many bytes as the remainder
   less ``CW_OVERHEAD`` pays for, the codeword takes the whole remainder, and
   the symbol ends. If that is no byte, nothing is sent for the pick but the
   end entry, and the remainder is left unused. A rule 3 pick that pays for
   no byte still lowers the credit and moves the pointer.
4. The remainder is below ``CW_OVERHEAD``, or no queue of the channel holds a
   packet or awaits a cost and no descriptor for the channel is in the enqueue
   pipeline. The symbol ends. A descriptor is in the pipeline from the edge
   that takes it, so a descriptor taken on or before edge r+3, where edge r
   takes the symbol's capacity request, keeps the symbol open.
5. Otherwise the turn is skipped.

Segment commands and NCP entries of one channel leave in the order of its
picks. Between channels the order is free.

A segment that opens a codeword and does not close it opens the channel's
codeword, and the segment that closes it ends it. A segment closes its codeword
when the codeword becomes full, or when it is its packet's last segment and its
queue held no further packet when its cost was worked out.

The channel for each cycle is chosen one cycle ahead, by round robin among the
channels with an open symbol that have a candidate next cycle or are due to
end. A candidate is the open codeword's queue when it is eligible, and
otherwise an eligible queue, which must have credit while a queue of the
channel that holds a packet has credit. The channel being served is counted as
after its pick, and it is not chosen for the next cycle when that pick may
leave its codeword open. A channel taken into the loop decides on the reload
from the queues that held a packet when it was chosen, so a packet that arrives
in between does not mask the queue it was chosen for. A channel whose queues
were all empty and whose first packet's cost has just become known is chosen
ahead of the round robin. That channel is left out of the choice for the next
cycle, and for the one after when none of its other queues is eligible by
then, so it gets no turn with nothing to pick.

The slice makes one decision per cycle whenever at least five channels have an
open symbol and backlog. This holds however the backlog is spread over the
profiles of those channels, from one busy queue a channel to all sixteen, and
for single-segment packets as well as packets of mixed sizes. Rule 1 holds at
every load, so a codeword is never split to keep the rate.

Fewer channels can give less. While a codeword is open, rule 1 makes its queue
the only candidate of its channel, and that queue is not eligible again before
t+4. A channel whose codewords hold several segments of one queue therefore
makes at most one decision every four cycles while a codeword is open, and four such channels would
need every pick exactly four cycles after the last, which a queue that fetches
at most one packet from the pool every four cycles cannot follow with
single-segment packets.

Latency
-------

The latency of a descriptor is the number of ``clk`` edges from the edge on
which it is taken (edge 0) to the edge that first drives ``seg_valid`` high with
its first segment command. It is at most 11 when no queue of its channel holds
another packet, its channel has an open symbol with room for the segment and
no codeword of another profile open, ``seg_ready`` and ``ncp_ready`` are high,
no handoff release is being spliced, and any other channels are busy. The
design gives 9 on a quiet slice.

A descriptor of the same channel taken in the four edges before is still in
the enqueue pipeline and counts as a packet that its channel holds, so the
channel is not idle, and the bound above does not apply to it.

Handoff
-------

A modem's map word holds its current profile on each channel and one pending
change (channel and new profile). Software asks for a change by writing the
pending change. A pending profile equal to the current one means no change.

The change is taken by the first descriptor of that modem and channel that
reaches the classifier after the write. The map's current profile becomes the
new one, ``MAP_PEND`` keeps the taken change's channel and profile, which now
mean no change, and the descriptor and every later one of that modem and
channel go to the new profile's queue. Their segment commands never come before
the last segment of any earlier packet of that modem and channel on the old
profile. To keep that order, a descriptor is parked in a handoff slot until the
packets queued on the old profile ahead of it have all had their last segment
picked, and the park list then joins the new queue.

With all 16 slots busy, a descriptor that needs a new slot waits at the port. A
second change for a modem and channel whose slot is still open waits in the map
until the slot releases, and the first descriptor after that takes it. After
a write of ``MAP_CUR`` while the modem's slot on a channel is open, later
descriptors of that modem and channel are still parked for the slot's new
profile until the slot releases, and after it they follow the written word.

Registers
---------

Registers are 32 bits wide and only word accesses (``hsize`` = 2) are taken.
Other sizes give an ERROR response. Unlisted addresses read 0 and ignore
writes. Bits outside the listed fields read 0 and ignore writes. Every access
crosses into the core domain, so it completes with wait states.

=============  ============  ====  =============================================
address        name          type  fields
=============  ============  ====  =============================================
0x0000         CTRL          RW    [0] enable, reset 1. While 0, no segment is
                                   picked and no symbol ends. Descriptors are
                                   still queued.
0x0004         STATUS        RO    [0] tables written, [20:16] busy handoff slots
0x0008         CW_BYTES      RW    [11:0] bytes in a codeword, reset 1800.
                                   0 is taken as 1 and reads back as 0.
0x000C         CW_OVERHEAD   RW    [11:0] cost units of a codeword's overhead,
                                   reset 64
0x0010         DROPS         RO    [15:0] discarded descriptors, saturating
0x0014         CAP_DROPS     RO    [15:0] dropped capacity requests, saturating
0x0018         ENQUEUES      RO    descriptors queued, wrapping
0x001C         SEGMENTS      RO    segment commands sent, wrapping
0x0400 + 4n    SCHED[n]      RW    n = chan * 16 + profile. [7:0] weight,
                                   reset 1. [27:16] cost factor, reset 16.
0x8000 + 8m    MAP_CUR[m]    RW    modem m: [4c+3:4c] current profile on
                                   channel c
0x8004 + 8m    MAP_PEND[m]   RW    modem m: [2:0] channel, [7:4] profile of
                                   the pending change
=============  ============  ====  =============================================

``SCHED`` rows of channels at or beyond ``CHANNELS`` are not built. They read 0
and ignore writes.

Software changes ``CW_BYTES`` and ``CW_OVERHEAD`` only while no descriptor is
queued and no symbol is open, for example after a core reset and before the
first descriptor. Costs and segment lengths worked out before a change are not
worked out again, so a change in traffic can cut a codeword past what its cost
paid for.

The map is SRAM and is not cleared by a reset. Software writes a modem's two
words before the modem's first descriptor. A write of ``MAP_PEND`` keeps the
current profiles. A write of ``MAP_CUR`` keeps a pending change. Where the
``MAP_PEND`` profile equals the old current profile of its channel (no change,
as after a change is taken), the write sets it to the new one, so that the
write never makes a change.

Where requests meet
-------------------

============================================  ===================================
case                                          outcome
============================================  ===================================
Enqueue and dequeue on one pool bank          The dequeue reads first. The write
                                              waits in a four-entry buffer that
                                              reads search, so nothing is seen
                                              at the ports unless the buffer is
                                              full, when ``desc_ready`` falls.
Enqueue to a queue being spliced              Descriptors in E4 and E5 finish
                                              first. Those behind wait, and then
                                              follow the spliced packets.
AHB map write and a lookup of the same        The order is free. A descriptor
modem                                         sees the whole old or the whole
                                              new word.
Two map writes by AHB to one modem            The later one wins.
AHB pending change and a change being taken   The order is free. A change
                                              written after the word was read
                                              stays pending.
A second change while a slot is open          Waits in the map until the slot
                                              releases.
Capacity request for a channel whose symbol   Waits with ``cap_ready`` low.
is open
Channel at or beyond ``CHANNELS``             Descriptor discarded with its
                                              credit, capacity request dropped.
Two channels due in one cycle                 Round robin, with a first packet
                                              after idle ahead.
Two profiles fit in one channel's cycle       First at or after the pointer.
============================================  ===================================

Resets
------

Each domain has its own reset, which asserts at once and releases through a
synchronizer.

A core reset alone (``rst_n`` low, ``hresetn`` high) clears the queues, the
handoff slots, the scheduling state, the registers and the counters, and then
writes the tables. Every queued descriptor, open symbol and pending segment is
lost. The map keeps its contents. ``desc_ready`` and ``cap_ready`` are low and
``seg_valid``, ``ncp_valid`` and ``crd_valid`` are low from the fall of
``rst_n`` until the tables are written, and the restart entry is then sent. An
AHB access during a core reset completes with an ERROR response. An access that
was in flight when the core reset began also gets ERROR, and it may or may not
have been performed. No access is performed twice. Accesses keep getting ERROR,
and are not performed, until the end of the core reset has passed the
synchronizer into the ``hclk`` domain and the tables are written.

A fabric reset alone (``hresetn`` low, ``rst_n`` high) clears the AHB front
end. The core keeps scheduling with its last configuration. An access in flight
is performed at most once, and its answer is dropped. ``hreadyout`` is high
from the fall of ``hresetn`` to the end of the first cycle after it rises, and
an access started in that cycle completes normally.

Scan
----

``scan_en`` high shifts eight chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``hclk`` flops. The
synchronizer flops are not on a chain. ``scan_en`` also holds every SRAM's
enable low and opens every clock gate. ``test_mode`` high makes both resets
come straight from their pins.
