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

The RTL at the head of this branch is that of run r46 (commit e85b3b9): the
RTL of run r45 (commit d63bf05) with the descriptor pool's write buffer
mended, so that no offered write is lost. Both outlines of it were laid out
once from an empty `build/` in a clean checkout, and the figures of the
table below come from those layouts and their sign-off (r46) unless the
last column names another run; `runs/README.rst` gives each run's commit.
A fetch choice that closes nearly all of the decision rate at the reset
codeword size (commits 627df3b and 00eb156) missed setup at global route
and is not in this RTL (see Open). Release 1.0 (commit a06c80f, run r32) is
still the release; see Release.

The whole sign-off of each outline ends SIGNOFF OPEN in r46, with routing
open on the four M4 items at the maps' pin faces that `signoff/pending`
holds and every other check passing, DRC, LVS, slack, electrical,
equivalence, bench, coverage and mutants among them. The block is not
signed off. Utilization, the reduced outline's
middle band and the decision rate at the reset codeword size at some seeds
remain listed misses (see Open).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off: func +21.7 ps SS, +176.6 ps FF, +146.1 ps TT, scan_shift +6,185.3 ps SS; reduced, sign-off: func +19.8 ps SS, +162.7 ps FF, +122.8 ps TT, scan_shift +6,292.6 ps SS | r46 |
| hold at SS and FF | >= 0 | base, both modes: +21.5 ps SS, +5.9 ps FF (into a pool bank's write data, an SRAM path whose timing is typical only), +11.9 ps TT; reduced: +19.4 ps SS, +6.5 ps FF (into the head table's write data), +11.8 ps TT | r46 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner on both outlines (sign-off's slack check) | r46 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained, exceptions and slack pass on both outlines | r46 |
| port registers from the mean arrival | within 30 ps | port skew 17.0 ps base (`clk`, SS); 15.7 ps reduced | r46 |
| enqueue rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, the burst after the drain included, and under every stream run | r31, r39, r42 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels filled ahead at 256-byte codewords, 64-byte and mixed packets, with and without a parked queue, and under a stream of one descriptor an edge at seeds 1 to 40 (r39); 1.0000 around credit reloads (`rate_reload`, seeds 1 to 5); at the reset codeword size of 1,800 bytes over seeds 1 to 8 of the four loads, 1.0000 at 25 of 32 load and seed pairs and 0.9996 to 0.9999 at the others (listed misses), and over seeds 1 to 128 at 376 of 512 (worst 0.9946) | r39, r45, r46 |
| weights | weighted round-robin by codewords | 24 to 3 of the first 27 codewords for weights 8 and 1, and 294, 3 and 3 of 300 for weights 255, 0 and 1, on one busy channel and on each of five | r45 |
| first segment latency | <= 11 cycles | 9 on a quiet slice, including a descriptor taken one to three edges after its symbol's capacity request, and 11 for one that takes a pending change; a descriptor within four edges of another of its channel counts as held (up to 14 edges with the other channels busy, r39) | r39, r42 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um, 4.27:1 | r16 |
| utilization, base | 44% at the freeze; 50% in the plan, 53% held by the flow | 51.8% before placement, 54.2% placed, 57.2% final (listed) | r46 |
| utilization, reduced | about 53% | 60.3% before placement, 60.8% placed, 64.8% final | r46 |
| middle band, reduced | <= 60% | 62.4% placed (listed; the reduced outline's floorplan check fails on it) | r46 |
| SLVT share | <= 32% of cells | 22.9% base, 22.1% reduced | r46 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | base 1.38% on VDD, 1.52% on VSS (sign-off); reduced 1.25% on VDD, 1.18% on VSS | r46 |
| signal routing | M1 to M7 | M1 to M7 | r46 |
| placed cells | about 50,000 (ceiling 100,000) | 84,825 synthesized; 104,090 final base, 104,551 reduced, over the ceiling (listed) | r46 |

## Status

The RTL changed in r46 for a lost write in the descriptor pool. While two
older buffered writes took both of the buffer's issue buses, a newly offered
write that was ready to go was neither issued nor kept, and a later dequeue
of that slot returned the descriptor written before. It showed at the ports
only with a faster fetch choice, at one seed of the 64-byte load, and the
pool's own bench (`make pool-check`) shows it on the old pool at every seed.
The buffer now keeps every offered write that takes no bus.

The faster fetch choice of r46 (commits 627df3b and 00eb156) asks for a
replacement from the answer that arrives in the pick's cycle, lets a pick
that takes its queue's only packet ask for the next at once, and fetches
second packets ahead only on channels with one busy queue. It gives one
decision per edge at 511 of 512 load and seed pairs of the reset-codeword
loads (376 of 512 with the cutter of r45), but the fetch choice then sets
the clock: both outlines missed setup at global route, the reduced outline
by 80 ps and more. The layouts of r46 therefore carry the cutter of r45.

The RTL changed in r45 for the weights with several busy channels, found by
simulation at the ports. A channel's credits reload only when no queue of it
that holds a packet has credit left, so a heavy queue waiting for its next
cost keeps its turns, and the channel choice applies the same credit mask,
so a channel whose eligible queues wait for that credit is passed over and
another channel takes the cycle. Weights 255, 0 and 1 on five busy channels
give 294, 3 and 3 of 300 codewords on each (151, 75 and 74 before), and the
credit load of `rate_reload` still gives one decision per edge. The wish of
the channel being served is now formed as after its pick, which took the
loads at the reset codeword size to one decision per edge at 25 of 32 load
and seed pairs (21 before).

The RTL changed in r44 for two faults of the decision rate. A fetched packet
keeps its pool slot until it becomes current, a next packet of a queue
outside the hot set goes back to the head of its queue when the prefetch
buffer runs short, S2 takes a packet that arrives in its cycle, and the open
codeword's queue fetches ahead of the other queues. Sixteen busy queues a
channel of mixed packets at the reset codeword size rose from 0.60 to 0.67
decisions per edge to 0.9996 to 1.0000. Credits for fetched packets come back
when they become current. These changes added about 500 um2 in synthesis,
which takes the base to 51.8% of its core before placement.

The RTL changed in r42 for seven faults found by simulation at the ports.
The cutter fetches only the next packets that a channel's open codeword
can reach, which took 16 busy queues a channel of 64-byte packets at the
reset codeword size from 0.46 decisions per edge to one. A channel's credits
reload only when no queue that holds a packet has credit, so weights act on
a single busy channel. A codeword's NCP entry is queued by the pick that
closes it, so a rule 1 fill marks it short. Rule 4 reads the enqueue
pipeline as it stands in the decision cycle, so a descriptor taken just
after a capacity request keeps the idle symbol open. A `MAP_CUR` write
moves a pending profile that means no change along with its channel. The
five core handshake outputs are gated with the core reset and `hreadyout`
is forced high by `hresetn`, so no port is live at the first edge of a
reset. Each has a bench test that failed before its fix (r42). The fixes
add about 210 um2 in synthesis, which takes the base to 49.6% before
placement against the 50% limit and the reduced middle band to 59.2%
against 60%.

In r43 the reduced outline's setup miss was mended in synthesis, not in the
RTL. Synthesis now builds paths from the filler's cost and remainder
registers with 150 ps in hand, which gives the sixteen compares of the
decision loop a wider carry network, and paths into the ends of the
cutter's fetch choice with 40 ps. With the filler's margin alone the global
placer stopped making room for wires early and the reduced outline's
routing grew (r43); with both margins the reduced outline routes to +26.2
ps at SS before the ECO, and it came within 1.4 ps of setup at global route
at both placer seeds tried. The ECO now repairs the limits once more after its hold
repair, which mends the delay cell of r42 that was past them.

Earlier, release 1.0 took the rate fix of r31 (commit 004a4d6) and the
stream fix of commits 667c591 and 4022886 (r37, r39) followed. A later change
needs a reason from a report, a review or a failing test.

Closed:

- The specification, its reviews (R1 to R13, C1 to C6, M1, M2, L1, and P1 to
  P3 of the prefetch change), the Murphi models of the handoff (`make model`)
  and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6: one decision and one enqueue per
  cycle on five busy channels with 1 to 16 busy queues a channel, 64-byte and
  mixed packets at 256-byte codewords, with a parked queue, under a stream
  with no backlog built ahead at seeds 1 to 40, in the workload at 16 busy
  queues a channel, which sign-off's bench runs (r31, r32, r39), and with 16
  busy queues of 64-byte packets at the reset codeword size (r42).
- The seven design faults of r42: the rate with 16 busy queues of 64-byte
  packets at 1,800-byte codewords, weights on one busy channel, the NCP
  short flag after a rule 1 fill, an idle symbol ended with a descriptor in
  the enqueue pipeline, a `MAP_CUR` write that made a change, ports live at
  the first edge of a reset, and the reset comments in the constraints. Each
  of the first six has a bench test (`rate_codeword`, `weights_one`,
  `ncp_short`, `end_pipeline`, `map_cur`, `reset_edge`) that failed on the
  RTL before its fix.
- Weights and the credit reload (r45): `weights_five` gives 24 to 3 of the
  first 27 codewords and 294, 3 and 3 of 300 on each of five busy channels
  (18 to 9 and 151, 75 and 74 before), `weights_one` still gives 24 to 3 and
  294, 3 and 3 on one, and `rate_reload` gives 1.0000 decisions per edge at
  seeds 1 to 5.
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator on the RTL of r46, among them the rate loads at the
  reset codeword size at one seed. In CI's sign-off run on commit 0122264
  coverage passed and the mutant check passed with survivors 0, 21, 92, 102
  and 109; 92, 102 and 109 are proved to change no output (`make
  mutant-proofs`). Every run holds software to the codeword register rule
  of review row P3, and `make bench-cases` shows that assertion, the fetch
  bound and the prefetch credit counts failing on bad inputs. `make
  bench-misses` holds eight listed misses, the rate at the reset codeword
  size at other seeds (r46).
- The pool's lost write (r46): `make pool-check` drives the pool alone
  against a reference memory (154,067 writes, 90,741 of them read back and
  compared at seed 1) and passes on the RTL of r46; `make pool-case` puts
  the fault back and requires the bench to fail on it, which it does at
  every seed from 1 to 30. Both run in CI.
- The outline at 4:1: core 428.976 x 107.460 um (3.99:1), die 46,678 um2
  within the goal of 46,682 um2 (r16), and the reduced outline 7.02 um lower.
- Constraints for `func` and `scan_shift`, the flow from synthesis through
  the ECO to GDS and the hand-off views for both outlines, the equivalence
  proof, the early sign-off, and own checks for the floorplan and scan
  targets, kept pins, the SLVT share, a scan shift through every chain and
  unknowns after reset. `make check-cases` runs the kept-pin, view and scan
  shift checks on their failing cases in `tests/cases`, and since run r41
  also the floorplan check on a stretched outline, the SLVT share on an
  SLVT-heavy netlist, the view check on a cut Liberty view and the flow's
  case-analysis lift on constraints without case analysis and on a line it
  cannot parse. `make check-cases-slow` runs the two-corner models and the
  unknowns-after-reset simulation on a netlist whose `seg_valid` flop holds
  its start state, which since r42 is fed ahead of the port's reset gate.
  On the base layout of r42 it took a minute, and both cases failed with
  their message. No `make signoff` runs it.
- Routing by class (r17, r24): on both outlines every router marker lies at
  the maps' pin faces. Sign-off's DRC and LVS passed on both outlines in
  r41 and on both outlines of release 1.0 (r32), on both outlines in r42,
  and on the base in r43.
- The V0.M1.AUX.3 marker of r38: the ECO now routes again every M1 wire
  that the router laid across a pin of its own net, with the wire's ends
  kept out (r39), and sign-off's DRC windows hold no marker on either
  outline.
- The reduced outline starts from the base's stitched netlist. Its frozen
  logic item passes, and its kept pins match the base (318 kept, 98 south
  pins moved up 7.020 um).
- `make signoff` from a clean checkout: r32 (release 1.0) gave SIGNOFF OPEN
  on each outline with routing open at the maps' pin faces alone, r38 failed
  DRC on one V0 marker each, r40 (commit a3cf415) gave SIGNOFF OPEN on the
  base alone, and r41 (commit d184131) gave SIGNOFF OPEN on both outlines
  with routing open at the maps' pin faces alone (27 checks passed on the
  base, 28 on the reduced outline) and ended `make signoff: both sign-off
  runs without a failure, every own check passed`. r42 (commit c9beae9) gave SIGNOFF OPEN on the base with routing open on the four pending M4 items alone (27 checks passed), and the reduced outline's run failed slack and electrical. r43 (commit 1c95668) gave SIGNOFF OPEN on the base with routing open on the four pending M4 items alone (27 checks passed); its sign-off runs and own checks ran as separate make targets, not as one `make signoff` (run record r43). r45 (commit a384a20, the RTL of d63bf05) gave SIGNOFF OPEN on both outlines with routing open on the four pending M4 items alone (26 checks passed on the base, 27 on the reduced outline, lock not applicable in that checkout), as separate make targets (run record r45). r46 (commit 0122264, the RTL of e85b3b9) gave SIGNOFF OPEN on both outlines with routing open on the four pending M4 items alone (26 checks passed on the base, 27 on the reduced outline), as separate make targets (run record r46).
- Electrical on the reduced outline (r41): the layout tool's timer gives
  no slew to a net that case analysis holds constant, so the flow's limit
  repair and counts passed over the scan-enable tree, which left 40 pins at
  334 ps against 320 ps in r40. The flow now repairs and counts limits with
  the constraints' case analysis lifted, and sign-off's electrical check
  passed on both outlines in r41 (worst slew 248 ps base, 253 ps reduced).

- Setup and the electrical limits on both outlines (r46): sign-off gives
  +21.7 ps on the base and +19.8 ps on the reduced outline at SS, hold at
  least +5.9 ps and +6.5 ps at FF, worst slew 264 ps and 260 ps against 320
  ps.

Open (each stands in `signoff/pending` with its figure, or is listed here):

- Placement: the reduced outline's routing varies much with the placer's
  start. With the r42 netlist its global route read -91.1 ps at seed 1 and
  -146.8 ps at seed 2, and with the filler's margin alone -206.9 and -137.4
  ps (r43). The committed netlist read -1.4 and +3.4 ps; a later change of
  the netlist may land on a worse placement.
- Cell count: both outlines end above the 100,000 cells that the plan takes
  as the ceiling (104,090 on the base and 104,551 on the reduced outline,
  r46). Synthesis gives 84,825; hold repair at clock tree synthesis adds
  about 4,000 delay cells and the ECO's hold repair 2,608 on the base and
  1,983 on the reduced outline (r46), most of them padding for ends that meet hold
  narrowly.
- Decision rate at the reset codeword size: over seeds 1 to 8 the loads of
  `rate_reset_cw` give one decision per edge at 25 of 32 load and seed pairs
  and 0.9996 to 0.9999 at the others (`make bench-misses`, `make
  bench-rate`), and over seeds 1 to 128 at 376 of 512, 0.9946 at the worst
  (r46), against one per cycle. In each edge lost a channel's open codeword
  waited for a next packet that the cutter asked for late. The fetch choice
  of commits 627df3b and 00eb156 meets 511 of the 512 pairs (the one left,
  64-byte packets at seed 38, gives 0.9998), but it missed setup at global
  route on both outlines (r46) and needs a pipeline stage of its own before
  it can be laid out. With 64-byte packets the pool's one read a cycle is
  97% busy at this load. The bench runs the loads at a seed that passes; the
  misses hold the seeds that do not. The starvation seen once before r44
  with the handoff slots full and both outputs held has not been
  reproduced, so it is not known to be gone.
- Mutant survivors 0 (bit 1 of an entry's queue inverted where its follower
  flag is read) and 21 (`pick_valid & (pick_kind == KIND_WHOLE)` stuck at 1
  in `s1_use`) of sign-off's draw on the RTL of r46 have no test that
  catches them in that draw; the test of 21 acts on queue 19 alone (see
  below). 92, 102 and 109 are those that `make mutant-proofs` proves
  harmless (r46).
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
  corner spacing, 2 end-of-line keep-outs) on each outline in r41
  and again on both outlines in r42 and on the base in r43, with the same four counts. The pending list holds one row for each of these four rule
  items on M4, so an open, a short or a marker on another layer or rule
  fails the check.
- Utilization: the base netlist fills 51.8% of the core outside the macros
  before placement (r45, r46), against the 44% fixed at the outline's freeze,
  because the prefetch added 11% of cell area to a die whose area was
  already fixed (r22), and the later fixes about 900 um2 more. The plan's
  limit of 50% is not met: the floorplan stage and check hold 53%, and the
  reduced outline's middle band placed at 62.4% against its 60% (r46), so that
  outline's floorplan check fails on the band (`utilization_limit` and
  `middle_band` in `signoff/pending`).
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
  three or more direct takes with five busy channels, which the rate loads do
  not show (r28), and the interface specification states no exception for
  it. The load's fourth cycle of waiting that the stream fix's review found
  in its first version has no test at the ports, because the load's latency
  stays within the plan's bound. The test of mutant 21 acts on queue 19
  alone, where the mutated term lands in the flattened netlist, and the pool
  pair test relies on the order in which the queue manager reuses slots
  after a reset.
- The `spill_wait` test of r33 has little margin: four of its six rounds
  made exactly the eleven fetches it allows, and only round 4 caught mutant
  108, so a change of fetch timing or spill counts can fail it as a bad load
  or let the mutant pass unseen. It counts fetches by their credits, which
  since r44 come back only as packets become current; its failing case now
  fails in round 2 rather than round 0, and it has not been read again
  against mutant 108.
- The worst hold at FF is +5.9 ps on the base in sign-off (into a pool
  bank's write data, an SRAM whose timing view is typical only) and +6.5 ps
  on the reduced outline (the head table's write data), both in sign-off
  (r46), met with little margin.
- The ECO's limit repair works on estimated wires, and on the reduced
  outline of the exact guess a buffer that it put in drove 41 um of routed
  wire past the slew limit; a repair on the extracted wires did not settle
  there (r39).
- In the four-state simulator the bench's `+seed=` has no effect: every run
  of `make bench` there draws the same numbers, whatever seed it names
  (r37).
- The stream loads were run with `CW_BYTES` at 256 only.
- The `hresetn` to `hreadyout` path is combinational (one OR gate), which
  the interface and integration notes state.

Where sign-off itself could not serve the design, a row would start with
`tool:`; there is none.

## Release

Release 1.0 is commit a06c80f, tagged `v1.0`. Its release run, r32, is one
`make signoff` from a clean checkout with an empty `build/`, from 19:37 to
22:56 UTC. It rebuilt synthesis and both layouts to GDS and views in 17
minutes, ran the base's whole sign-off in 1 hour 50 minutes and the reduced
outline's in 1 hour 9 minutes, both with `--record`, and then every own
check, and ended `make signoff: both sign-off runs without a failure, every
own check passed`. The verdict lines were:

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

The block is not signed off, because routing stays open at the maps' pin
faces on both outlines (design review row L1). Release 1.0 also misses the
decision rate under the stream of r34, found after it.

The filler fix (commit afd82cd) with the ECO of r36 went through the same
run at commit 604dd22 (r38) and failed DRC on one V0.M1.AUX.3 marker on each
outline. The stream fix with the ECO's M1 crossing step went through it at
commit a3cf415 (r40), where the base ended OPEN and the reduced outline's
run was stopped. With the limit repair under lifted case analysis, commit
d184131 went through it in r41 (layouts from 10:17 UTC in a clean checkout
of 51a25db, `make signoff` from 10:50 to 14:26):

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dps_slice_shrink (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Commit d184131 is a release candidate, not a release: separate make runs in the
same build folder during r41, given another thread count, laid the layouts
out again beside the reduced outline's sign-off. The run record shows that
the layouts signed off equal the relaid ones and that sign-off read its own
export, but a release wants one `make signoff` with nothing else in its
build folder.

The design fault fixes went through the same run in r42 (layouts from
00:56 UTC in a clean checkout of 89c70a5, `make signoff` of c9beae9 from
02:30); the base ended OPEN on the maps' pin faces alone, and the reduced
outline failed slack and electrical.

In r43 the layouts of commit 1c95668 were built in a clean checkout, and the
base's whole sign-off ended OPEN on the four pending M4 items alone; the
reduced outline's whole sign-off gave no verdict.

In r45 the layouts of commit d63bf05 were built from 22:27 UTC in a clean
checkout under `/var/cache`, and the whole sign-off of each outline ran
there as separate make targets (`make OUTLINE=... signoff-run`), one after
the other, on commit a384a20, which adds bench tests and documents to
d63bf05. A first base run
was stopped when the disk filled and is not counted. The base ran from
23:19 to 01:20 UTC:

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The reduced outline ran from 01:20 to 03:28 UTC:

    SIGNOFF OPEN dps_slice_shrink (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in that checkout, which has no locked
limits beside it; `signoff lock` in the project's own checkout gave LOCK
PASS.

In r46 the layouts of commit e85b3b9 were built from 06:04 UTC in a clean
checkout under `/var/cache`, and the whole sign-off of each outline ran
there as separate make targets on commit 0122264, which adds documents to
e85b3b9. The base ran from 06:13 to 08:07 UTC:

    SIGNOFF OPEN dps_slice (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The reduced outline ran from 08:09 to 09:56 UTC, after the base's, since
two runs side by side do not fit in memory (two attempts beside the base
were stopped when free memory fell under 4 GB):

    SIGNOFF OPEN dps_slice_shrink (not signed off): 27 passed; open: routing; not applicable: lock, antenna, rebuilt, levels, faults, record

Own checks on these layouts: `make compare-pins` (318 kept pins, 98 south
pins moved up 7.020 um), and `check-vt`, `scan-sim`, `x-sim` and
`check-cases` on both outlines, and `check-floorplan` on the base, passed;
`check-floorplan` on the reduced outline failed on its middle band alone
(62.4% against 60%, listed). `.ci/run`, which calls `make ci`, passed with
an empty `HOME` in a clean clone of commit 0122264. No single `make
signoff` has run on these layouts, so commit 0122264 is not a release
candidate. `runs/signoff.csv` holds the figures of r46 for both outlines. The
integration notes give the pins, outlines, views and known limits.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps. It also needs
Verilator, OpenROAD (for pictures), KLayout with its Python module (the GDS
merge), `tclsh` with tcllib, Python 3 and, for `make model`, Debian's `rumur`
package. `build/` holds every result and may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis and layout through placement, the equivalence proof of the placed netlist, `signoff --early` on the placed DEF, the floorplan check, the pool bench and its failing case |
| `make synth`, `make place`, `make route`, `make final`, `make gds` | the flow by stage; `OUTLINE=shrink` lays out the reduced outline |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make bench-misses` | the bench's listed misses in Verilator, each expected to fail until its fix |
| `make bench-rate` | the decision rate at the reset registers over seeds 1 to 8 of each load, one load a run, in Verilator (fails at the listed misses) |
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
