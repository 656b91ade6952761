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

Figures come from run r32, one `make signoff` from a clean checkout of
commit a06c80f (release 1.0), unless the last column names another run;
`runs/README.rst` gives each run's commit. Commit a06c80f holds the RTL with
the rate fix of r31 and both outlines laid out from it. After it, the bench
gained the `spill_wait` test (r33) and a stream load that release 1.0 misses
(r34), and commit afd82cd changed the filler so that the stream gives one
decision per edge. Both outlines of the head are laid out (r35) but have had
no sign-off run, and the reduced one is 1.8 ps short of setup at SS in the
flow's own report.

The whole sign-off of each outline of release 1.0 ends SIGNOFF OPEN in r32:
every check passes but routing, which fails only on the router markers at
the maps' pin faces that stand in `signoff/pending`. The block is not
signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off: func +67.5 ps SS, +279.4 ps FF, +220.0 ps TT, scan_shift +6,477.9 ps SS; reduced: func +11.7 ps SS, +261.6 ps FF, +190.6 ps TT, scan_shift +6,463.3 ps SS | r32 |
| hold at SS and FF | >= 0 | base, both modes: +24.2 ps SS, +4.1 ps FF, +13.5 ps TT; reduced: +22.9 ps SS, +6.2 ps FF, +12.8 ps TT | r32 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner, both outlines | r32 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained, exceptions and slack pass on both outlines | r32 |
| port registers from the mean arrival | within 30 ps | port skew 12.2 ps base, 19.7 ps reduced | r32 |
| enqueue rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, the burst after the drain included | r31, r32 |
| decision rate | 1 per cycle | release 1.0: 1.0000 with 1 to 16 busy queues on each of five channels filled ahead, 64-byte and mixed packets, with and without a parked queue, and under a stream of mixed packets; 0.5500 under a stream of one 64-byte descriptor an edge over 2 to 16 queues a channel and 0.7335 over one. Head (afd82cd): 1.0000 under every load, the 64-byte stream included | r31, r34 |
| first segment latency | <= 11 cycles | 10 with the other channels busy, 9 on a quiet slice | r32 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um, 4.27:1 | r16, r32 |
| utilization, base | 44% | 48.6% before placement, 54.1% final (listed) | r32 |
| utilization, reduced | about 53% | 56.7% before placement, 61.2% final | r32 |
| middle band, reduced | <= about 60% | 57.6% placed | r32 |
| SLVT share | <= 32% of cells | 20.2% base, 21.3% reduced | r32 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | base 1.45% on VDD, 1.41% on VSS; reduced 1.68% and 1.18% (sign-off) | r32 |
| signal routing | M1 to M7 | M1 to M7 | r32 |
| placed cells | about 50,000 (ceiling 100,000) | 78,111 synthesized; 96,094 final base, 96,816 reduced | r32 |

## Status

The RTL is frozen again at commit afd82cd. Release 1.0 holds the rate fix of
r31 (commit 004a4d6) in the cutter, the filler and the queue manager. Its
reason is the three bench loads that missed one decision or enqueue per cycle and stood as listed
misses: 16 busy queues a channel with mixed packets (0.8960 decisions per
edge), four with a parked queue (0.9995) and the workload's burst after the
drain (0.9885). A second next packet now waits for the first unless its queue
is the channel's only one with packets, the second opener after the last
credit comes from every queue with a packet, and allocation drains the
emptier group register first. The fix adds 547 cells and 50 um2 in
synthesis. The filler change of commit afd82cd followed, because a stream of
one 64-byte descriptor an edge with no backlog built ahead gave 0.55
decisions per edge (r34): a channel served ahead of the round robin for its
first packet after idle is now left out of the next edge's choice, so it no
longer skips a turn. A later change needs a reason from a report, a review
or a failing test.

Closed:

- The specification, its reviews (R1 to R13, C1 to C6, M1, M2, L1, and P1 to
  P3 of the prefetch change), the Murphi models of the handoff (`make model`)
  and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6: one decision and one enqueue per
  cycle on five busy channels with 1 to 16 busy queues a channel, 64-byte and
  mixed packets, with a parked queue, under a stream with no backlog built
  ahead, and in the workload at 16 busy queues a channel, which sign-off's
  bench runs (r31, r32, r34). `make bench-misses` has no listed miss left.
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator. Coverage passes. With the `spill_wait` test of r33,
  sign-off's mutant check catches 30 of 30 in the draw of all modules and 17
  of 20 in the control draw (`--only mutants` on commit 838f2a2, and again
  with the filler fix and its stream loads, r34). The control
  draw's three survivors are proved to change no output (`make
  mutant-proofs`). Every run holds software to the codeword register rule of
  review row P3, and `make bench-cases` shows that assertion and the new
  fetch bound failing on bad inputs.
- The outline at 4:1: core 428.976 x 107.460 um (3.99:1), die 46,678 um2
  within the goal of 46,682 um2 (r16), and the reduced outline 7.02 um lower.
- Constraints for `func` and `scan_shift`, the flow from synthesis through
  the ECO to GDS and the hand-off views for both outlines, the equivalence
  proof, the early sign-off, and own checks for the floorplan and scan
  targets, kept pins, the SLVT share, a scan shift through every chain and
  unknowns after reset. `make check-cases` runs the kept-pin, view and scan
  shift checks on their failing cases in `tests/cases`. The cases of the
  floorplan check (`stretch_outline.py`), the SLVT share, a cut view, the
  two-corner models and unknowns after reset were seen to fail when they
  were written (run records r16, r09 to r15), and make does not run them
  yet.
- Routing by class (r17, r24): on both outlines every router marker lies at
  the maps' pin faces. Sign-off's DRC and LVS pass on both outlines (r32).
- The reduced outline starts from the base's stitched netlist. Its frozen
  logic item passes, and its kept pins match the base (318 kept, 98 south
  pins moved up 7.020 um).
- `make signoff` from a clean checkout (r32) rebuilt synthesis and both
  layouts and ran both whole sign-offs with `--record`, one after the other:
  SIGNOFF OPEN on each outline with routing open at the maps' pin faces alone (27 checks passed on the base, 28 on the reduced outline, which also has the frozen item), and every own check passed, in 3 hours 18 minutes.

Open (each stands in `signoff/pending` with its figure, or is listed here):

- Routing: the 397 router markers at the maps' pin faces on each outline,
  where no legal M4 shape can reach a pin of a map turned R90 inside its
  obstruction (design review row L1, run records r10 and r17). Sign-off's
  routing check counts them as 557 items on M4 (368 shorts, 151 spacing, 36
  corner spacing, 2 end-of-line keep-outs) on each outline, and nothing else.
- Utilization: the base netlist fills 48.6% of the core outside the macros
  before placement, against the 44% fixed at the outline's freeze, because
  the prefetch added 11% of cell area to a die whose area was already fixed
  (r22), and the rate fix 50 um2 more (r31).
- Release 1.0 misses the decision rate under a stream (r34): one 64-byte
  descriptor an edge to the queues of channels 0 to 4 in turn, with no
  backlog built ahead, gives 0.5500 decisions per edge over 2 to 16 busy
  queues a channel and 0.7335 over one. The head's filler fix gives 1.0000,
  and sign-off's bench runs the stream since, but the head's layouts (r35)
  have had no sign-off run. Its reduced outline misses setup at SS by 1.8 ps
  on three endpoints of `u_cutter.e_behind` in the flow's final report, so
  its timing must be closed before the next `make signoff`.
- The claim of S1 for a waiting load costs one decision when it waits behind
  three or more direct takes with five busy channels, which the rate loads do
  not show (r28). The test of mutant 21 acts on queue 19 alone, where the
  mutated term lands in the flattened netlist, and the pool pair test relies
  on the order in which the queue manager reuses slots after a reset.
- The `spill_wait` test of r33 has little margin: four of its six rounds
  make exactly the eleven fetches it allows, and only round 4 catches mutant
  108, so a change of fetch timing or spill counts can fail it as a bad load
  or let the mutant pass unseen.
- The worst hold at FF on the base is +4.1 ps, at a bank's write data pin,
  and the reduced outline's setup at SS in the flow's own report is +4.8 ps.
  Both are met, with little margin.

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

`runs/signoff.csv` holds both outlines' figures of that run. The block is not
signed off, because routing stays open at the maps' pin faces on both
outlines (design review row L1). Release 1.0 also misses the decision rate
under the stream of r34, found after it. The head fixes that in the filler
(commit afd82cd), and its layouts need their setup closed on the reduced
outline and one more `make signoff` before they can replace release 1.0.
The integration notes give the pins, outlines, views and known limits of
release 1.0.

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
| `make signoff` | both outlines to GDS and their views, the whole sign-off of each with `--record`, one after the other, then every own check; it fails at the end if any of them failed |

A stage is redone when the content of its inputs changes, not their dates.
