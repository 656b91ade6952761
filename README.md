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

Figures come from run r38, one `make signoff` from a clean checkout of
commit 604dd22, unless the last column names another run;
`runs/README.rst` gives each run's commit. Commit 604dd22 holds the filler
fix of r34 (RTL commit afd82cd) and the ECO's setup margin of r36, and later
commits change documents, the pending list and the listed bench misses only.
Release 1.0 (commit a06c80f, run r32) is still the release; see Release.

The whole sign-off of each outline ends SIGNOFF FAIL in r38: DRC fails on
one V0.M1.AUX.3 marker on each outline, where a router M1 wire widens a
cell's M1 at its V0, and routing fails only on the router markers at the
maps' pin faces. Both stand in `signoff/pending`. Every other check passes.
The block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off: func +53.2 ps SS, +281.3 ps FF, +218.3 ps TT, scan_shift +6,460.6 ps SS; reduced: func +4.8 ps SS, +257.2 ps FF, +189.5 ps TT, scan_shift +6,367.8 ps SS | r38 |
| hold at SS and FF | >= 0 | base, both modes: +21.3 ps SS, +4.5 ps FF, +13.5 ps TT; reduced: +20.6 ps SS, +7.0 ps FF, +11.4 ps TT | r38 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner, both outlines | r38 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained, exceptions and slack pass on both outlines | r38 |
| port registers from the mean arrival | within 30 ps | port skew 14.6 ps base, 16.3 ps reduced | r38 |
| enqueue rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, the burst after the drain included | r31, r38 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels filled ahead, 64-byte and mixed packets, with and without a parked queue, and under streams of mixed packets. A stream of one 64-byte descriptor an edge gives 1.0000 at most seeds and 0.8000 at 4 to 7 seeds of 40 (listed miss). Release 1.0: 0.5500 under that stream at seed 1 | r31, r34, r37 |
| first segment latency | <= 11 cycles | 9 in sign-off's bench; 10 with the other channels busy and 9 on a quiet slice in release 1.0 | r32, r38 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um, 4.27:1 | r16, r38 |
| utilization, base | 44% | 48.5% before placement, 53.9% final (listed) | r38 |
| utilization, reduced | about 53% | 56.6% before placement, 61.3% final | r38 |
| middle band, reduced | <= about 60% | 59.7% placed | r38 |
| SLVT share | <= 32% of cells | 21.5% base, 26.4% reduced | r38 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | base 1.24% on VDD, 1.18% on VSS; reduced 1.50% and 1.25% (sign-off) | r38 |
| signal routing | M1 to M7 | M1 to M7 | r38 |
| placed cells | about 50,000 (ceiling 100,000) | 77,873 synthesized; 96,826 final base, 99,460 reduced | r38 |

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
  ahead at seed 1, and in the workload at 16 busy queues a channel, which
  sign-off's bench runs (r31, r32, r34). The stream's misses at other seeds
  are listed below.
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
  the maps' pin faces. Sign-off's DRC and LVS pass on both outlines of
  release 1.0 (r32). In r38 LVS passes on both and DRC fails as listed below.
- The reduced outline starts from the base's stitched netlist. Its frozen
  logic item passes, and its kept pins match the base (318 kept, 98 south
  pins moved up 7.020 um).
- `make signoff` from a clean checkout (r32) rebuilt synthesis and both
  layouts and ran both whole sign-offs with `--record`, one after the other:
  SIGNOFF OPEN on each outline with routing open at the maps' pin faces alone (27 checks passed on the base, 28 on the reduced outline, which also has the frozen item), and every own check passed, in 3 hours 18 minutes.
  The same run of commit 604dd22 (r38) took 2 hours 57 minutes and ended
  SIGNOFF FAIL on DRC alone besides that routing (26 and 27 passed), with
  every own check passed.
- The reduced outline's setup after the filler fix: the ECO's setup repair
  now aims 5 ps past zero and the limits are repaired again after it, which
  takes the flow's final report from -1.8 ps to +0.5 ps and sign-off to
  +4.8 ps at SS (r36, r38).

Open (each stands in `signoff/pending` with its figure, or is listed here):

- Routing: the 397 router markers at the maps' pin faces on each outline,
  where no legal M4 shape can reach a pin of a map turned R90 inside its
  obstruction (design review row L1, run records r10 and r17). Sign-off's
  routing check counts them as 557 items on M4 (368 shorts, 151 spacing, 36
  corner spacing, 2 end-of-line keep-outs) on each outline, and nothing else.
- Utilization: the base netlist fills 48.5% of the core outside the macros
  before placement (r38), against the 44% fixed at the outline's freeze, because
  the prefetch added 11% of cell area to a die whose area was already fixed
  (r22), and the rate fix 50 um2 more (r31).
- DRC on both outlines of commit 604dd22 (r38): one V0.M1.AUX.3 marker
  each in sign-off's sampled windows, where a router M1 wire between two
  M1-M2 vias on a cell's pin widens the M1 at the cell's V0. The router's
  own check does not know the rule. Signal routing on M2 to M7 clears it on
  the base but leaves the reduced outline 66.7 ps short of setup, so it was
  dropped. Release 1.0 had no such marker in its windows.
- The decision rate under a stream of one 64-byte descriptor an edge (r37):
  the filler fix gives 1.0000 at seed 1, but 0.8000 at seeds 3, 15, 28 and 39
  of 40 over 2 to 16 busy queues a channel (28 and 39 over one) in
  Verilator, and in the four-state simulator at its own seed 2. Two channels
  fall behind the stream and then take a segment every ten edges. `make
  bench-misses` runs two of these loads, and both fail. Release 1.0 gives
  0.5500 under that stream at seed 1. A change of the filler's and the
  cutter's pick rules removes the miss at every seed tried, but breaks the
  plan's bound of three cycles on a load's wait for S1 and can cost a
  single busy channel one turn, so it is not merged (r37).
- The claim of S1 for a waiting load costs one decision when it waits behind
  three or more direct takes with five busy channels, which the rate loads do
  not show (r28). The test of mutant 21 acts on queue 19 alone, where the
  mutated term lands in the flattened netlist, and the pool pair test relies
  on the order in which the queue manager reuses slots after a reset.
- The `spill_wait` test of r33 has little margin: four of its six rounds
  make exactly the eleven fetches it allows, and only round 4 catches mutant
  108, so a change of fetch timing or spill counts can fail it as a bad load
  or let the mutant pass unseen.
- The worst hold at FF on the base is +4.5 ps, and the reduced outline's
  setup at SS is +4.8 ps in sign-off and +0.5 ps in the flow's own report,
  because its repair may only size and buffer (r36, r38). Both are met, with
  little margin.
- In the four-state simulator the bench's `+seed=` has no effect: every run
  of `make bench` there draws the same numbers, whatever seed it names
  (r37).
- The stream loads were run with `CW_BYTES` at 256 only.
- A descriptor taken one edge behind another of its channel, with other
  channels busy, can take more than 11 edges to its first segment (14 seen
  in a directed run on both the release and the changed RTL of r37), and the
  interface specification does not say whether a packet still in the
  enqueue pipeline counts as one that its channel's queue holds. No bench
  case covers it yet.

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
run at commit 604dd22 (r38), from 00:30 to 03:27 UTC, and ended `make
signoff: failed: base:signoff shrink:signoff`:

    SIGNOFF FAIL dps_slice (not signed off): 26 passed; failed: drc; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dps_slice_shrink (not signed off): 27 passed; failed: drc; open: routing; not applicable: antenna, rebuilt, levels, faults, record

Each outline has one V0.M1.AUX.3 marker, so that commit is not a release.
`runs/signoff.csv` holds both outlines' figures of r38. The integration
notes give the pins, outlines, views and known limits of release 1.0.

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
