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

Figures come from run r41, one `make signoff` of commit d184131, whose
layouts were built from an empty `build/` in a clean checkout of commit
51a25db, unless the last column names another run; `runs/README.rst` gives
each run's commit. Commit 51a25db holds the stream fix of r39 (RTL commits
667c591 and 4022886), the ECO's M1 crossing step (commit 04ab9b9) and the
limit repair with case analysis lifted (r41); d184131 changes the pending
list and check cases only, and later commits change documents, runs/ and
check cases only. Release 1.0 (commit a06c80f, run r32) is still the
release; see Release.

Both outlines' whole sign-offs end SIGNOFF OPEN in r41, with routing open at
the maps' pin faces alone, the row that `signoff/pending` holds. Every other
check passes on both outlines, DRC, LVS and electrical among them. The
reduced outline's electrical failure of r40 (40 scan-enable pins at 334 ps
against 320 ps) is gone: the layout tool's timer gives a net that case
analysis holds constant no slew, so the flow's limit repair passed over the
scan-enable tree, and it now repairs and counts limits with case analysis
lifted. The block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off: func +47.6 ps SS, +267.8 ps FF, +204.2 ps TT, scan_shift +6,484.4 ps SS; reduced: func +25.4 ps SS, +246.8 ps FF, +171.1 ps TT, scan_shift +6,401.6 ps SS | r41 |
| hold at SS and FF | >= 0 | base, both modes: +22.8 ps SS, +7.4 ps FF, +12.8 ps TT; reduced: +20.7 ps SS, +6.8 ps FF, +11.4 ps TT | r41 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner, both outlines | r41 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained, exceptions and slack pass on both outlines | r41 |
| port registers from the mean arrival | within 30 ps | port skew 11.5 ps base, 16.1 ps reduced (`clk`, SS) | r41 |
| enqueue rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, the burst after the drain included, and under every stream run | r31, r39, r41 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels filled ahead, 64-byte and mixed packets, with and without a parked queue, and under a stream of one descriptor an edge at seeds 1 to 40 over 1 to 16 busy queues (200 runs). Release 1.0: 0.5500 under that stream at seed 1 | r31, r39, r41 |
| first segment latency | <= 11 cycles | 9 in sign-off's bench and on a quiet slice; a descriptor within four edges of another of its channel counts as held (up to 14 edges with the other channels busy) | r39, r41 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um, 4.27:1 | r16, r41 |
| utilization, base | 44% | 48.8% before placement, 54.0% final (listed) | r41 |
| utilization, reduced | about 53% | 57.2% before placement, 61.1% final | r41 |
| middle band, reduced | <= about 60% | 57.7% placed | r41 |
| SLVT share | <= 32% of cells | 21.8% base, 21.6% reduced | r41 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | base 1.50% on VDD, 1.19% on VSS; reduced 1.25% and 1.25% (sign-off) | r41 |
| signal routing | M1 to M7 | M1 to M7 | r41 |
| placed cells | about 50,000 (ceiling 100,000) | 78,390 synthesized; 96,820 final base, 96,173 reduced | r41 |

## Status

The RTL is frozen again at commit 4022886. Release 1.0 holds the rate fix of
r31 (commit 004a4d6) in the cutter, the filler and the queue manager. Its
reason is the three bench loads that missed one decision or enqueue per
cycle and stood as listed misses: 16 busy queues a channel with mixed
packets (0.8960 decisions per edge), four with a parked queue (0.9995) and
the workload's burst after the drain (0.9885). A second next packet now
waits for the first unless its queue is the channel's only one with
packets, the second opener after the last credit comes from every queue
with a packet, and allocation drains the emptier group register first. The
fix adds 547 cells and 50 um2 in synthesis. Two changes for a stream of one
64-byte descriptor an edge with no backlog built ahead followed. The filler
change of commit afd82cd (r34) leaves a channel served ahead of the round
robin for its first packet out of the next edge's choice, which took that
stream from 0.55 decisions per edge to one at most seeds. The stream fix of
commits 667c591 and 4022886 (r37, r39) removes the 0.80 left at four to seven
seeds of 40: the filler also leaves such a channel out of the choice after
that when its turn had one candidate, and the cutter withholds a pick for a
load waiting its second cycle only when the queue manager's E4 shows the
next enqueue as a direct take. It adds 517 cells in synthesis. A later
change needs a reason from a report, a review or a failing test.

Closed:

- The specification, its reviews (R1 to R13, C1 to C6, M1, M2, L1, and P1 to
  P3 of the prefetch change), the Murphi models of the handoff (`make model`)
  and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6: one decision and one enqueue per
  cycle on five busy channels with 1 to 16 busy queues a channel, 64-byte and
  mixed packets, with a parked queue, under a stream with no backlog built
  ahead at seeds 1 to 40, and in the workload at 16 busy queues a channel,
  which sign-off's bench runs (r31, r32, r39).
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator. Coverage passes. With the `prefetch_all` test of r39,
  sign-off's mutant check catches 30 of 30 in the draw of all modules and 17
  of 20 in the control draw. The control draw's three survivors are proved
  to change no output (`make mutant-proofs`). Every run holds software to
  the codeword register rule of review row P3, and `make bench-cases` shows
  that assertion, the fetch bound and the prefetch count failing on bad
  inputs. `make bench-misses` has no listed miss left.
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
  its start state; on the base layout of r41 it took a minute, and both
  cases failed with their message. No `make signoff` runs it.
- Routing by class (r17, r24): on both outlines every router marker lies at
  the maps' pin faces. Sign-off's DRC and LVS pass on both outlines in
  r41 and on both outlines of release 1.0 (r32).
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
  runs without a failure, every own check passed`.
- Electrical on the reduced outline (r41): the layout tool's timer gives
  no slew to a net that case analysis holds constant, so the flow's limit
  repair and counts passed over the scan-enable tree, which left 40 pins at
  334 ps against 320 ps in r40. The flow now repairs and counts limits with
  the constraints' case analysis lifted, and sign-off's electrical check
  passes on both outlines (worst slew 248 ps base, 253 ps reduced).

Open (each stands in `signoff/pending` with its figure, or is listed here):

- Routing: the 397 router markers at the maps' pin faces on each outline,
  where no legal M4 shape can reach a pin of a map turned R90 inside its
  obstruction (design review row L1, run records r10 and r17). Sign-off's
  routing check counts them as 557 items on M4 (368 shorts, 151 spacing, 36
  corner spacing, 2 end-of-line keep-outs) on each outline, and nothing else.
- Utilization: the base netlist fills 48.8% of the core outside the macros
  before placement (r41), against the 44% fixed at the outline's freeze, because
  the prefetch added 11% of cell area to a die whose area was already fixed
  (r22), the rate fix 50 um2 more (r31) and the stream fix 70 um2 (r39).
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
  make exactly the eleven fetches it allows, and only round 4 catches mutant
  108, so a change of fetch timing or spill counts can fail it as a bad load
  or let the mutant pass unseen.
- The worst hold at FF is +7.4 ps on the base and +6.8 ps on the reduced
  outline, and the reduced outline's setup at SS is +15.2 ps in the flow's
  own report (+25.4 ps in sign-off), because its repair may only size and
  buffer (r36, r41). Both are met, with little margin.
- The ECO's limit repair works on estimated wires, and on the reduced
  outline of the exact guess a buffer that it put in drove 41 um of routed
  wire past the slew limit; a repair on the extracted wires did not settle
  there (r39). The layouts of r41 meet every limit.
- In the four-state simulator the bench's `+seed=` has no effect: every run
  of `make bench` there draws the same numbers, whatever seed it names
  (r37).
- The stream loads were run with `CW_BYTES` at 256 only.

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
build folder. `runs/signoff.csv` holds both outlines' figures of r41. The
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
| `make ci` | the test command: sign-off's lock, design and bench checks, synthesis and layout through placement, the equivalence proof of the placed netlist, `signoff --early` on the placed DEF and the floorplan check |
| `make synth`, `make place`, `make route`, `make final`, `make gds` | the flow by stage; `OUTLINE=shrink` lays out the reduced outline |
| `make bench` | every bench run in the four-state simulator and in Verilator |
| `make bench-misses` | the bench's listed misses in Verilator, each expected to fail until its fix |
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
