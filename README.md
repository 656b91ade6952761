# Aktobe-DPS

Aktobe-DPS is one downstream profile scheduler slice of a DOCSIS 3.1 CMTS MAC
chip, in ASAP7 at 900 MHz at the slow corner. It takes packet descriptors from
the MAC queueing block, looks up each modem's current profile in a modem map,
queues the descriptors by channel and profile in a pool of 4,096 slots, cuts
packets into LDPC codeword segments and decides which profile's segment goes
next into each OFDM symbol. Segment commands leave on the south edge, and the
PHY framer on the east edge grants capacity and takes next-codeword-pointer
entries. It is closed flat as one level, `dps_slice`, with 20 SRAM macros,
and is laid out again in an outline 6% shorter.

![Base outline, routed](runs/base_routed.png)

The specification is in `doc/` (`plan.rst` with the floorplan and clocking,
`interface.rst` for ports and registers, `design_review.rst`,
`integration.rst`).

## Targets and results

The RTL at the head of this branch is that of run r51 (commit a6a2be0, whose
comment on the owed replacement commit 4a370a6 corrects, with the same
netlist), the flow that of r50 (commit c7652f3), and the bench that of r52
(commit 07cef0b, whose test comment d70601d corrects). In r52 one `make
signoff` ran from a clean clone of 07cef0b with an empty build folder. It
laid both outlines out again, with the same DEF, netlist, database and views
as in r51 and the same GDS but for its timestamps, and ran the whole
sign-off on each, which gave the same figures as in r51. The figures of the
table below come from the layouts of r51 unless the last column names
another run; `runs/README.rst` gives each run's commit. Release 1.0 (commit
a06c80f, run r32) is still the release; see Release.

The whole sign-off of both outlines ends SIGNOFF OPEN in r52. Routing is
open on the four M4 items at the maps' pin faces that `signoff/pending`
holds, and every other check passes, the mutant check (26 of 30), DRC, LVS,
slack, electrical, equivalence, bench, coverage and the constraint audit
among them. The lock item did not apply there, since the clean clone had no
lock folder beside it; `signoff run --only lock` passes on both
configurations in the working tree. The own checks pass on both outlines
except the reduced outline's floorplan check, whose middle band places at
61.6% against 60%. Routing at the maps' pin faces, the decision rate at the
reset codeword size (four listed misses), the middle band, utilization and
the cell count remain open (see Open), so the block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off: func +41.7 ps SS (a queue manager E5 register into the cutter's divider; `hresetn` to `hreadyout` +84.1 ps), +181.0 ps FF, +146.9 ps TT, scan_shift +6,158.2 ps SS; reduced, sign-off: func +16.5 ps SS (between two of the filler's loop credit registers; `hresetn` to `hreadyout` +22.2 ps), +147.7 ps FF, +102.8 ps TT, scan_shift +6,352.4 ps SS | r51 |
| hold at SS and FF | >= 0 | base, both modes: +20.4 ps SS, +6.9 ps FF (a filler credit register into another channel's scan input), +11.2 ps TT; reduced: +19.6 ps SS, +5.7 ps FF, +11.5 ps TT | r51 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner on both outlines (sign-off's slack check) | r51 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained, exceptions and slack pass on both outlines | r51 |
| port registers from the mean arrival | within 30 ps | port skew 10.8 ps base, 10.0 ps reduced (`clk`, SS) | r51 |
| enqueue rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, the burst after the drain included, and under every stream run | r31, r39, r42 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels filled ahead at 256-byte codewords, 64-byte and mixed packets, with and without a parked queue, and under a stream of one descriptor an edge at seeds 1 to 40 (r39); 1.0000 around credit reloads (`rate_reload`, seeds 1 to 5, r51); at the reset codeword size of 1,800 bytes over seeds 1 to 256 of the four loads, 1.0000 at 1,021 of 1,024 load and seed pairs in both simulators; the other 3 have a symbol ending inside the window (0.9999, 0.9998, 0.9999), and sign-off's rate run at seed 28 gives 0.9999 with 64-byte packets in Verilator (listed misses) | r39, r51 |
| weights | weighted round-robin by codewords | 24 to 3 of the first 27 codewords for weights 8 and 1, and 294, 3 and 3 of 300 for weights 255, 0 and 1, on one busy channel and on each of five | r45, r51 |
| first segment latency | <= 11 cycles | 9 on a quiet slice, including a descriptor taken one to three edges after its symbol's capacity request, and 11 for one that takes a pending change; a descriptor within four edges of another of its channel counts as held (up to 14 edges with the other channels busy, r39), and one taken one to four edges behind its queue's only packet leaves after 17 on a quiet slice (r52) | r39, r42, r52 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um, 4.27:1 | r16 |
| utilization, base | 44% at the freeze; 50% in the plan, 53% held by the flow | 52.8% before placement, 55.5% placed, 58.8% final (listed) | r51 |
| utilization, reduced | about 53% | 62.0% before placement, 63.2% placed, 66.1% final | r51 |
| middle band, reduced | <= 60% | 61.6% placed (listed) | r51 |
| SLVT share | <= 32% of cells | 21.4% base, 19.3% reduced | r51 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | base 1.25% on VDD, 1.32% on VSS; reduced 1.29% on VDD, 1.18% on VSS (sign-off) | r51 |
| signal routing | M1 to M7, no short | M1 to M7; no short and no open in the wire trace on either outline, and LVS passes on both (sign-off); the router's M4 markers at the maps' pin faces are listed | r51 |
| placed cells | about 50,000 (ceiling 100,000) | 87,089 synthesized; 108,271 final base, 108,180 reduced, over the ceiling (listed) | r51 |

## Status

The bench changed in r52. Its new test `latency_behind` gives each of the
96 queues in turn, on a quiet slice, a descriptor and a second one 1 to 4
edges later, and holds the second to the 17 edges that the slice takes
when its fetch waits for nothing. It catches mutant 22 of sign-off's draw,
the replacement wish for a pick that takes its queue's only packet stuck at
0, which survived in r51; with it the mutant check passes (26 of 30).

The RTL changed in r51 for the decision rate at the reset codeword size.
A replacement that its pick could not ask for, because the read went to
another replacement or the queue's next packet reached the pool only after
the pick, now asks first in the next cycle, ahead of that cycle's own
replacement; the owed queue is kept as one queue number. A load that has
waited two cycles withholds a pick only when the next cycle's enqueue is
guessed to be a direct take too, and no longer in a cycle in which L1 is
seen to take it. In r50 the filler's hot set came to mark the first later
opener whose next segment keeps its codeword open, and the flow gained the
stage `11_limits`, which repairs slew and capacitance on the ECO's
extracted wires; on the base of r51 it added one buffer.

In r48 the reduced outline's power grid leaves out the M5 strap pair within
3 um east of the east map's west end, in the middle band. The horizontal
wires to the east crowd most there, and the router had left four shorts and
ten other markers on that pair's via stacks (r47). The reduced outline now
ends with the 397 markers at the maps' pin faces alone, as the base does.
The bench's `map_cur_mixed` writes MAP_CUR with a profile per channel, which
shows whether MAP_PEND follows the right channel; `map_cur` wrote one
profile to all channels and could not.

Synthesis builds paths from the filler's cost and remainder registers with
150 ps in hand, which gives the sixteen compares of the decision loop a
wider carry network, and paths into the ends of the cutter's fetch choice
with 40 ps (run r43). The ECO repairs the limits once more after its hold
repair. Each earlier change and its figures are in its run record
(`runs/README.rst`).

Closed:

- The specification, its reviews (R1 to R13, C1 to C6, M1, M2, L1, and P1 to
  P3 of the prefetch change), the Murphi models of the handoff (`make model`)
  and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6: one decision and one enqueue per
  cycle on five busy channels with 1 to 16 busy queues a channel, 64-byte and
  mixed packets at 256-byte codewords, with a parked queue, under a stream
  with no backlog built ahead at seeds 1 to 40, in the workload at 16 busy
  queues a channel, which sign-off's bench runs (r31, r32, r39).
- Six design faults of r42: weights on one busy channel, the NCP short flag
  after a rule 1 fill, an idle symbol ended with a descriptor in the enqueue
  pipeline, a `MAP_CUR` write that made a change, ports live at the first
  edge of a reset, and the reset comments in the constraints. Each of the
  first five has a bench test (`weights_one`, `ncp_short`, `end_pipeline`,
  `map_cur`, `reset_edge`) that failed on the RTL before its fix. The
  seventh fault of r42, the rate at 1,800-byte codewords (bench test
  `rate_codeword`), is open (see Open).
- Weights and the credit reload: `weights_five` gives 24 to 3 of the first
  27 codewords and 294, 3 and 3 of 300 on each of five busy channels,
  `weights_one` 24 to 3 and 294, 3 and 3 on one, and `rate_reload` 1.0000
  decisions per edge, each at seeds 1 to 5 in both simulators (r51).
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator on the RTL of r51 with the bench of r52, among them
  the rate loads at the reset codeword size at seed 2. `map_cur_mixed`
  (r48) fails in both simulators on a copy of the RTL whose pending-profile
  rule takes the channel number OR the profile match, which every earlier
  run passed, and `latency_behind` (r52) on a copy whose replacement wish
  for a pick that takes its queue's only packet is stuck at 0 for queue 77.
  In the sign-off runs of both outlines in r52 coverage passed (99.4% of
  lines and 98.9% of branches on the base) and so did the mutant check: 26
  of the 30 mutants drawn over all modules and 15 of the 20 of control
  logic are caught. `make mutant-proofs` passed on the RTL of r51. Every
  run holds software to the codeword register rule of review row P3, and
  `make bench-cases` shows that assertion, the fetch bound, the prefetch
  credit counts and the latency behind a queue's only packet failing on bad
  inputs. `make bench-rate` runs the four loads at the reset
  codeword size over seeds 1 to 256 under both simulators (2,048 runs); it
  fails 41 of its 1,024 load and seed pairs on the RTL of r47, 8 on that of
  r50 and 3 on that of r51, which are listed misses of `make bench-misses`.
- The pool's lost write (r46): `make pool-check` drives the pool alone
  against a reference memory and passes on the RTL of r51; `make pool-case`
  puts the fault back and requires the bench to fail on it. Both run in CI.
- The outline at 4:1: core 428.976 x 107.460 um (3.99:1), die 46,678 um2
  within the goal of 46,682 um2 (r16), and the reduced outline 7.02 um lower.
- Constraints for `func` and `scan_shift`, the flow from synthesis through
  the ECO to GDS and the hand-off views for both outlines, the equivalence
  proof, the early sign-off, and own checks for the floorplan and scan
  targets, kept pins, the SLVT share, a scan shift through every chain and
  unknowns after reset. `make check-cases` runs the kept-pin, view and scan
  shift checks on their failing cases in `tests/cases`, and also the
  floorplan check on a stretched outline, the SLVT share on an SLVT-heavy
  netlist, the view check on a cut Liberty view and the flow's
  case-analysis lift on constraints without case analysis and on a line it
  cannot parse. `make check-cases-slow` runs the two-corner models and the
  unknowns-after-reset simulation on a netlist whose `seg_valid` flop holds
  its start state; no `make signoff` runs it, and it passed on both
  outlines' layouts in r51.
- The ECO and the limit repair after it are the flow's own scripted stages
  (`flow/11_eco.tcl`, `flow/11_limits.tcl`), which every layout runs; no
  hand ECO or metal patch is in any layout. The three ECO
  trials of r47 on the reduced outline's routed database, which did not
  remove its markers, stay in `eco/` outside the build and CI; they run at
  commit 92f9c25 (see `eco/README.rst`).
- Routing by class (r17, r24): on both outlines every router marker lies at
  the maps' pin faces (the reduced outline since r48), and the ECO routes
  again every M1 wire that the router laid across a pin of its own net
  (r39).
- The reduced outline's shorts of r47: its power grid leaves out the M5
  strap pair at the east mouth of the centre gap, and its layout of r48
  ends with 397 markers, all at the maps' pin faces. Trials that did not
  help (blockages in and beside the mouth's column, placement on the
  router's congestion) are in the run record r48.
- The reduced outline starts from the base's stitched netlist. Its frozen
  logic item passes, and its kept pins match the base (318 kept, 98 south
  pins moved up 7.020 um).
- Setup, hold and the electrical limits on both outlines (r51): sign-off
  gives setup +41.7 ps on the base and +16.5 ps on the reduced outline at
  SS, hold at least +6.9 ps and +5.7 ps at FF, worst slew 255.4 ps and
  247.7 ps against 320 ps.

Open (each stands in `signoff/pending` with its figure, or is listed here):

- Decision rate at the reset codeword size: over seeds 1 to 256 of the four
  loads of `rate_reset_cw` (`make bench-rate`), 3 of 1,024 load and seed
  pairs fail (r51), all of the mixed fed load: seed 32 in Verilator, 201 and
  226 in the four-state simulator. At each a channel's symbol ends inside
  the window, which the load is meant not to hold, so the bench fails them
  before it judges the rate (0.9999, 0.9998 and 0.9999 decisions per edge).
  At 201 the edge lost inside the window was an open whose queue, chosen a
  cycle ahead, did not fit the symbol's remainder, so the loop held a cycle;
  at 32 and 226 the filler picked at every edge and the window holds one
  segment fewer than edges. At 32 (Verilator, read in r52) the filler's
  pick at channel 1's turn, with five symbols open, opened a codeword
  shortened to the 6 bytes that the symbol's remainder paid for (rule 3).
  The divider sized it, and its command left seven edges later, ahead of
  the command of that edge's pick, so that turn's output cycle stayed empty
  and the next command left a cycle late, as the plan's decision loop
  section says of shortened commands; the symbol's end then fell inside the
  window. 226 was not read.
  Sign-off's rate run at seed 28 loses one edge of the 64-byte fed load in
  Verilator: two channels' replacements went a cycle after their picks,
  which meets a turn five cycles on but not the four-cycle turn they got
  while a third channel sat out. `make bench-misses` runs the four. The
  starvation seen once before r44 with the handoff slots full and both
  outputs held has not been reproduced, so it is not known to be gone.
- Placement: the reduced outline's routing varies much with the placer's
  start and with small changes of the netlist. With the netlist of r51 it
  read -4.6 ps at global route and -9.3 ps after detailed routing, which
  the ECO repaired to +8.2 ps. Its global route uses the held-back share on
  3,869 gcell edges, most of them in the south band under the pool (r51),
  so more logic would likely cost setup or markers there.
- Cell count: both outlines end above the 100,000 cells that the plan takes
  as the ceiling (108,271 on the base and 108,180 on the reduced outline,
  r51). Synthesis gives 87,089; hold repair at clock tree synthesis and the
  ECO's hold repair add the rest, most of them padding for ends that meet
  hold narrowly.
- Mutant survivors 0 (bit 1 of an entry's queue inverted where its follower flag is read), 21 (a constant bit of the entry state write inverted), 23 (`pick_valid & (pick_kind == KIND_WHOLE)` stuck at 1 in `s1_use`) and 29 (bit 9 of `bits & upper` inverted in channel 3's choice of the later opener, `g_hot[3].lasting`) of the draw over all modules, and 99 (`s2_valid` stuck at 1 where entry 20's last-hit flag is formed) and 105 (`deq_req_entry != ENTRY_BITS'(e)` inverted where entry 20's follower flag is set) of the control draw, on the RTL of r51 (the same in both outlines' sign-off of r52), have no test that catches them, and the check passes with no mutant to spare (26 of 30, 26 needed). The draw of r51 numbers as in r50 up to 21; 23 and 29 are r50's 22 and 28. 29 changes only which queue of channel 3 is hot, so it shows at most as a lost edge under a load that no bench run holds. 105 reads the request's entry number, which names the first free entry whether or not a request goes. The test of 23 acts on queue 19 alone (see below). 92, 102 and 110 are those that `make mutant-proofs` proves harmless (r51).
- `latency_behind` holds its second descriptor to 17 edges, the slice's own
  figure on that path, not a limit of the specification, and it catches
  mutant 22 at queue 77 and spacing 2 alone, where the mutated term lands
  in the flattened netlist. The fill of `prefetch_top` and `prefetch_room`
  reaches entries 0 to 14 of the prefetch buffer (read in r52), not the
  entries 0 to 19 that their comments named until r52: the second hot queue
  of a channel fetches one next packet, not two. So `prefetch_top` does not
  reach entries 17 to 23, where control survivors 99 and 105 sit, and
  `prefetch_room`'s opener has room without the packet that goes back;
  their checks are unchanged.
- Credits: a fetched packet returns its credit only when it becomes current,
  so up to 24 credits are held back while the prefetch buffer is full. The
  bench checks the counts with no symbol open and after the packets are
  sent, not the timing of each credit during a drain.
- The reference model predicts a `MAP_CUR` write while the modem's handoff
  slot is open wrongly (it sends the parked descriptors to the written
  profile, where the design keeps the slot's new profile, as the interface
  specification states), and no bench test makes such a write. `hresp` is
  not gated at the first edge of a fabric reset, so a reset that falls in
  the first cycle of an ERROR response shows `hreadyout` and `hresp` high
  at that edge.
- Routing: the 397 router markers at the maps' pin faces on each outline,
  where no legal M4 shape can reach a pin of a map turned R90 inside its
  obstruction (design review row L1, run records r10 and r17). Sign-off's
  routing check counts them as 557 items on M4 (368 shorts, 151 spacing, 36
  corner spacing, 2 end-of-line keep-outs) on each outline. The pending
  list holds one row for each of these four rule items on M4, so an open, a
  short or a marker on another layer or rule fails the check.
- Utilization: the base netlist fills 52.8% of the core outside the macros
  before placement (r51), against the 44% fixed at the outline's freeze,
  because the prefetch added 11% of cell area to a die whose area was
  already fixed (r22), and the later fixes about 1,150 um2 more. The plan's
  limit of 50% is not met, and the floorplan stage and check hold 53%
  (`utilization` and `utilization_limit` in `signoff/pending`). The reduced
  outline's middle band placed at 61.6% in r51, over its 60%
  (`middle_band` in `signoff/pending`), where it placed at 58.9% in r50 from
  a netlist of 391 more cells and at 62.6% in r48; its floorplan check
  fails on this item alone. An earlier form of the r51 change that
  synthesized 240 um2 larger filled 53.7% and was refused by the floorplan
  stage, so the
  design has about 50 um2 of cell area left under the held 53%.
- The cutter's guess of a direct take a cycle ahead reads the queue flags
  alone, so when the enqueue of the same cycle or a splice goes to the
  queue that the guess names (a stream A, B, B to empty queues behind a
  waiting load), the pick withheld for the load is lost while L1 takes the
  load. An exact guess (commit cfefe0a) removed it in simulation, but its
  reduced outline left a buffer of the ECO's limit repair 58 ps past the
  slew limit, so it was taken back (r39). No bench test shows this loss.
- A descriptor taken within four edges after another of its channel counts
  as held, so the latency bound does not apply to it, and with the other
  channels busy it took up to 14 edges (r39). The bench checks such pairs on
  a quiet slice only.
- The claim of S1 for a waiting load costs one decision when it waits behind
  four or more direct takes in a row with five busy channels (three before
  r51), which the rate loads do not show (r28, r51), and the interface specification states no exception for
  it. The load's fourth cycle of waiting that the stream fix's review found
  in its first version has no test at the ports, because the load's latency
  stays within the plan's bound. The test of the `s1_use` mutant (22 in the
  draw of r47, 23 in that of r51) acts on queue 19 alone, where the mutated term lands in the flattened netlist, and the pool
  pair test relies on the order in which the queue manager reuses slots
  after a reset.
- The `spill_wait` test of r33 has little margin: four of its six rounds
  made exactly the eleven fetches it allows, and only round 4 caught mutant
  108, so a change of fetch timing or spill counts can fail it as a bad load
  or let the mutant pass unseen. It counts fetches by their credits, which
  since r44 come back only as packets become current, and it has not been
  read again against mutant 108.
- The worst hold at FF is +6.9 ps on the base (a filler credit register into another channel's scan input) and +5.7 ps on the reduced outline (an AHB write data register into another's scan input), both in sign-off (r51), met with little margin.
- The ECO's limit repair works on estimated wires, and its route can take a
  changed net far round a crowded spot. The stage `11_limits` repairs the
  limits again on the extracted wires, but its first route of a changed net
  leaves thousands of markers on nets that it never touched (9,784 on the
  reduced outline of r50, 9,792 on the base of r51), which its mending
  rounds then route again with nearly every net before they settle at the
  397 map markers. A layout whose mending does not settle would end with
  markers away from the maps.
- The stream loads were run with `CW_BYTES` at 256 only.
- The `hresetn` to `hreadyout` path is combinational (one OR gate), which
  the interface and integration notes state.
- Sign-off's RTL check passes on both outlines but is not a full proof
  there: 3,903 (base) and 3,955 (reduced) of 61,156 compare points rest
  on 20,000 random cycles, the cutter's dequeue pointer among them (r51). Its
  equivalence check passes without such a note.
- `make signoff` ends failed in r52, on the reduced outline's floorplan
  check alone (the middle band above), so the layouts of r52 are not a
  release candidate (see Release).

Where sign-off itself could not serve the design, a row would start with
`tool:`; there is none.

## Release

Release 1.0 is commit a06c80f, tagged `v1.0`. Its release run, r32, is one
`make signoff` from a clean checkout with an empty `build/`. It rebuilt
synthesis and both layouts to GDS and views, ran the whole sign-off of each
outline with `--record`, and then every own check, and ended `make
signoff: both sign-off runs without a failure, every own check passed`. The
verdict lines were:

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

The block is not signed off, because routing stays open at the maps' pin
faces on both outlines (design review row L1). Release 1.0 also misses the
decision rate under the stream of r34 and at the reset codeword size, found
after it. Commit d184131 (r41) went through the same run and ended OPEN on
both outlines on the maps' pin faces alone, but its layouts were laid out
again in the same build folder during that run, so it is a release
candidate, not a release.

In r52 one `make signoff` ran from 23:51 to 01:55 UTC in a clean clone of
commit 07cef0b whose `build/` was a link to an empty folder. It rebuilt
synthesis and both layouts to GDS and views by 00:17 UTC, with the same
final DEF, netlist, database and views as in r51 and the same GDS but for
its timestamps, ran the whole sign-off of the base (00:17 to 01:02 UTC) and
of the reduced outline (01:02 to 01:51 UTC) with `--record`, and then every
own check:

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
    make signoff: failed: shrink:check-floorplan

Routing is open on both on the four pending M4 items, with 0 shorts and 0
open nets in the wire trace; LVS passes on both, and every figure equals
that of r51, so `runs/signoff.csv` kept its rows. The lock item did not
apply, since the clone had no lock folder beside it; `signoff run --only
lock` passed on both configurations in the working tree, whose lock files
are those of 07cef0b. `compare-pins` and, on both outlines, `check-vt`,
`scan-sim`, `x-sim` and `check-cases` passed, and `check-floorplan` passed
on the base and failed on the reduced outline's middle band alone (61.6%),
so `make signoff` failed at its end and these layouts are not a release
candidate. `check-cases-slow`, which `make signoff` does not run, passed on
the same layouts in r51. `.ci/run`, which calls `make ci`, passes with an
empty `HOME` in a clean clone of commit 07cef0b (5 minutes): its layout
part (the equivalence proof, the early sign-off, the floorplan check, the
pool bench and its failing case) passes, and its sign-off part passes the
design, bench, coverage and mutant checks, the lock not applying in that
clone.

The integration notes give the pins, outlines, views and known limits.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps. It also needs
Verilator, OpenROAD (for pictures), KLayout with its Python module (the GDS
merge), `tclsh` with tcllib, Python 3 and, for `make model`, Debian's `rumur`
package. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis and layout through placement, the equivalence proof of the placed netlist, `signoff --early` on the placed DEF, the floorplan check, the pool bench and its failing case |
| `make synth`, `make place`, `make route`, `make final`, `make gds` | the flow by stage; `OUTLINE=shrink` lays out the reduced outline |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make bench-misses` | the bench's listed misses under both simulators, each expected to fail until its fix |
| `make bench-rate` | the decision rate at the reset registers over seeds 1 to 256 of each of the four loads (`RATE_LOADS`, `RATE_SEEDS`), one load and seed a run, under both simulators (`RATE_JOBS` at a time); a pair fails when either simulator loses an edge |
| `make pool-check` | the descriptor pool alone under random reads and writes against a reference memory (`POOL_RTL`, `POOL_SEED`) |
| `make pool-case` | the pool bench on the pool with its lost write put back, which must fail |
| `make bench-cases` | the bench's own assertions on bad inputs in both simulators, each expected to fail with its message |
| `make mutant-proofs` | the proofs that three filler mutants of sign-off's draw change no output, and their two controls |
| `make model` | the Murphi models of the handoff (outside CI) |
| `make views` | the hand-off views of one outline in `build/OUTLINE/views` (GDS, abstract LEF, Liberty and SPEF at SS and FF, routed netlist, SDC by mode) and their check |
| `make compare-pins` | the reduced outline's kept pins against the base, on both final DEFs |
| `make check-cases` | every own check on its failing case in `tests/cases`, each expected to fail with its message |
| `make check-cases-slow` | the two slow failing cases: both corners' models from one session, and a flop that holds its start state under the unknowns-after-reset simulation |
| `make signoff` | both outlines to GDS and their views, the whole sign-off of each with `--record`, one after the other, then every own check; it fails at the end if any of them failed |

A stage is redone when the content of its inputs changes, not their dates.
Its command is one of those inputs, so `THREADS=` on the make command line
lays out again every stage that it reaches, with the same result, since
the layout stages set their own thread count.
