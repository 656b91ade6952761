Design review
=============

The architecture plan was reviewed before design work by readers who had no
part in it and had only the requirements and the plan. Rows R1 to R13 are
their findings. Rows C1 to C6 come from a second reading of the plan, rows M1
and M2 are faults of the handoff's slot release, and row L1 comes from the
layout. Rows P1 to P3 come from a review of the cutter's hot-queue
prefetch, which was read against the requirements and the changed
specification and tried in directed testbench runs. Every fix of the rows before
them is in the interface specification and the specification, and the fixes
of P1 and P2 are still open. Testbench
runs are named by their ``+test`` argument, and the two Murphi models (the
handoff message model and the enqueue pipeline model) run under ``make
model``. Later work that changes the architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Enqueues A1, B and A2 to queues 5, 9 and 5 on three edges running.
       Forwarding from E5 alone holds B, so A2 reads a stale tail row, reuses
       A1's spare slot and overwrites A1, losing a descriptor and a credit.
     - high
     - E4 forwards from every tail write issued on or after its read edge
       (the specification, section Pipeline and latency).
     - ``interleave``, the enqueue pipeline model
   * - R2
     - A 9,000-byte packet on the old profile is already loaded by the cutter,
       so dequeues equal enqueues and the change uses no slot. The new
       profile's packet is cut while the old one still has five codewords to
       go.
     - high
     - Each queue counts finished packets (last segment picked), and both the
       no-slot test and the release use that count (the specification,
       section Handoff).
     - ``handoff``, both models
   * - R3
     - A release splices slot 3's list while a descriptor already decided to
       park is in E4. It is written through the spliced list's old spare and
       later overwritten.
     - high
     - The release holds E0 to E3, lets E4 and E5 finish, splices, and makes
       the held descriptor's E3 decision again (the specification, section
       Handoff).
     - ``handoff``, both models
   * - R4
     - D0 and D1 of one modem with a map write between their lookups. D0 is in
       E5 when D1 takes the change in E3, so D1's mark leaves D0 out and D1
       can leave first.
     - medium
     - The change-taking descriptor waits one cycle in E3 and takes its mark
       from the old queue's tail row with forwarding.
     - ``handoff``, both models
   * - R5
     - A backlog drains, freed slots spill past the free-slot FIFO and the
       never-used counter is spent. A burst at one descriptor a cycle then
       waits three to four cycles for each free slot's link.
     - high
     - Every spilled free slot holds four free slot numbers and the link, so a
       refill read gives five slots (the specification, section Free list and
       credits).
     - ``workload``, burst phase (``enqueue_rate`` over the burst)
   * - R6
     - D1 and D2 of one modem and channel back to back at a change. D2
       compared slots in E1 before D1 opened its slot in E3, and goes straight
       to the new queue ahead of D1. In the mirror case a descriptor that met a
       slot just released is lost.
     - high
     - A second compare in E3 against that cycle's slot table, including a
       slot that opens or releases in it.
     - ``handoff``, both models
   * - R7
     - The first descriptor after power-up reads an unwritten tail row, so the
       pool address and then ``seg_valid`` are unknown. A core reset in
       mid-traffic replays stale rows.
     - high
     - An initialization pass after every core reset writes all rows and
       spares, with ``desc_ready`` and ``cap_ready`` low until it ends.
     - ``reset_core``, the four-state simulation after reset
   * - R8
     - A channel has 900 units left and every eligible segment costs at least
       1,000. Nothing fits, nothing is repriced and the symbol never closes.
       A shortened length needs a division that does not fit in the loop.
     - high
     - Rule 3 opens a codeword shortened to the remainder, and the cutter's
       divider sizes it after the pick. Below ``CW_OVERHEAD`` the symbol ends
       (the interface specification, section Scheduling).
     - ``capacity``
   * - R9
     - The fabric holds a write request when ``rst_n`` pulses. The core leaves
       reset, sees the request still high and performs the write, while the
       fabric has answered ERROR.
     - medium
     - After its reset the core takes a request only once it has seen the
       request line low. After an ERROR the fabric waits for the acknowledge
       to fall (the specification, section Clocks and resets).
     - ``reset_core``
   * - R10
     - A 4:1 core of 30,700 um2 is 350.4 um wide, less than the two maps end to
       end with the 20 um centre gap, before any halo. The north band was also
       0.03 um shorter than the macro.
     - high
     - The die is fixed by the area goal at an aspect of 4:1, with the maps
       at the two ends of the north edge and a centre gap between them, and a
       die margin keeps their ends clear. The north band is the macro height
       in whole rows and a halo (the specification, section Floorplan).
     - the floorplan script's band check, the floorplan check in CI
   * - R11
     - The reduced outline leaves a middle band about 20 um tall. With little
       logic in the bank channels, about 4,700 um2 of cells fall in 7,490 um2
       of rows (63%), while the utilization says 52%.
     - high
     - The pool logic sits in the bank channels, halos sit only on pin faces,
       and each band's density is stated for both outlines, the reduced middle
       band at or below about 60%.
     - the reduced-outline placement's band densities in the run records
   * - R12
     - The east outputs leave 478 ps, and a tree rooted on the west edge
       reaches the east in about 355 ps.
     - medium
     - No fault as such, because port budgets count from the mean clock
       arrival. The tree keeps port registers on all four edges within 30 ps
       of that mean (the specification, section Timing budget).
     - the sign-off clocks check after the clock tree
   * - R13
     - Four busy queues of 64-byte packets. Each packet's list is followed
       through the head table, a bank, its register and both mux levels in
       four to six cycles, so the slice makes 0.67 to 1.0 decisions a cycle.
     - medium
     - The next pointer goes from the pair output register straight back to
       the queue's head, so a queue fetches a packet every four cycles, and the
       cutter prefetches up to two packets a queue. The interface specification
       states the load at which one decision a cycle holds: five channels, each
       with a busy queue.
     - ``workload``, ``interleave``
   * - C1
     - A channel's only busy queue has just been picked and waits for its next
       cost. The channel is chosen in that gap, nothing is eligible, and the
       symbol closes after one codeword.
     - high
     - A symbol ends only when no queue of the channel holds a packet or
       awaits a cost and no descriptor for the channel is in the enqueue
       pipeline (rule 4). Otherwise the turn is skipped (rule 5).
     - ``capacity``
   * - C2
     - Queue A opens a codeword that it does not fill. On the channel's next
       turn the rotating pointer picks queue B, whose codeword starts inside
       A's, so A's codeword is split around B's.
     - high
     - While a codeword is open on a channel, only its queue is a candidate
       (rule 1), and codewords never span symbols.
     - ``capacity``
   * - C3
     - A core reset alone empties the pool, while the MAC still counts the
       credits of every descriptor it sent. They never return, and after
       enough resets the MAC holds no credit and the descriptor link stops.
     - high
     - After the initialization pass the slice sends a restart entry with a
       count of 3,951, which replaces the MAC's count. ``desc_ready`` stays
       low until the cycle after it (the interface specification, section
       Credits).
     - ``reset_core``, ``credits``
   * - C4
     - A descriptor arrives on an idle channel while the other seven channels
       are busy. Plain round robin can serve its channel seven cycles after its
       cost is known, so the first segment command comes after 16 cycles
       against the limit of 11.
     - high
     - A channel whose queues were all empty and whose first packet's cost has
       just become known is chosen ahead of the round robin.
     - ``latency``
   * - C5
     - The symbol closes when nothing more fits, but the NCP entry of its last
       codeword left the port cycles earlier and can no longer be marked as the
       last.
     - high
     - Every symbol ends with its own end entry, after the entry of its last
       codeword and even when it holds no codeword (the interface
       specification, section Capacity requests and NCP entries).
     - ``capacity``, every run's scoreboard
   * - C6
     - A descriptor for an idle channel reaches E0 to E3 while a handoff
       release is being spliced. The release holds those stages, so its first
       segment command can come later than 11 cycles.
     - low
     - None in the design. The latency bound is stated outside a release
       (the interface specification, section Latency), and a release holds
       the stages for a few cycles only.
     - ``latency`` measures outside releases
   * - M1
     - A slot that releases when the old queue's finished count equals its
       mark misses the release when the count moves past the mark while E4
       and E5 drain or other slots splice. The slot never releases.
     - high
     - Each slot latches that its old queue has drained, and keeps it until
       its splice.
     - the enqueue pipeline model, ``handoff`` (several slots sharing one mark)
   * - M2
     - A change that waits for a free slot checks the same equality. During a
       release onto its old queue both its marked packet and the first spliced
       packet finish, so it opens a slot whose mark has passed, and
       ``desc_ready`` stays low for good.
     - high
     - The waiting change keeps a latched drained flag as well.
     - the handoff message model, ``slots_full`` (a waiting change across
       sixteen releases)
   * - L1
     - The maps turned R90 have their signal pins on the south face, each a
       24 nm M4 square inside the macro's M4 obstruction. M4 takes only
       horizontal shapes of at least 0.002 um2 on its tracks, so every shape
       that reaches a pin overlaps the obstruction beside it.
     - high
     - None within the kit's map view: the router's checker reports about
       400 markers at the two pin faces. A view whose obstruction leaves the
       pins open would cure it; maps that are not turned do not fit the
       outline.
     - routing in sign-off, run record r10
   * - P1
     - Five channels, each with sixteen busy queues of packets from 64 to
       1,518 bytes and ``CW_BYTES`` of 256. The slice makes 0.8955 decisions
       per edge from the 800th to the 2,800th descriptor taken (the
       specification gives 0.9035), while the interface specification, section
       Scheduling, promises one a cycle for any spread over profiles and
       packet sizes. In about 6,000 edges of the run no buffer entry is free,
       and in about 4,400 a queue with no packet cannot fetch one.
     - high
     - Closed. A hot queue fetches its second next packet only once the
       first is in the buffer and fits a codeword, unless it is the only
       queue of its channel with packets. The load now gives one decision
       per edge (run record r31).
     - ``rate_queues`` with sixteen busy queues a channel and mixed sizes
       (load ``16m`` of the rate run), and the workload at sixteen
   * - P2
     - The rate table of the specification, section Queues, names
       ``rate_queues`` at 1, 2, 3, 4 and 16 busy queues with 64-byte and mixed
       packets. That run has exactly two busy queues of 64-byte packets and
       takes no argument for either, so nine of the ten figures cannot be
       made again from the testbench.
     - low
     - Open. The rate load takes the number of busy queues and the size range
       as arguments, and the table names those runs.
     - to be added: the arguments of P1's case, run at each row of the table
   * - P3
     - Two busy queues on each of five channels with ``CW_BYTES`` of 1,000.
       Software writes 300 while channel 4 holds 424 bytes of queue 69 in an
       open codeword. The next rule 1 pick computes a room of 300 less 424,
       which wraps in 12 bits to 3,972, and cuts the whole 1,046-byte rest of
       the packet into the codeword, although its cost paid for 576 bytes.
       The interface specification does not say when ``CW_BYTES`` may be
       written. The fault is older than the prefetch. The prefetch's own
       flags judged against the old value (the long flag and the two flags
       of the last cost) only choose which packet is fetched, and are
       harmless.
     - medium
     - Fixed in the interface specification, section Registers: software
       changes ``CW_BYTES`` and ``CW_OVERHEAD`` only while no descriptor is
       queued and no symbol is open. The slice does not guard a write at
       another time.
     - a bench assertion in every run, which fails on a write of either
       register while a packet is queued or a symbol is open at any edge
       between its posting and its answer; the ``capacity`` run with
       ``+live_cw_bytes`` writes ``CW_BYTES`` in traffic and must fail it
       (``make bench-cases``, run record r26)
