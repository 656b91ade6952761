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

Figures come from the runs named in the last column; `runs/README.rst` gives
each run's commit. The layouts of run r15 come from commit da96c32 and were
signed off with the configuration of commit e9b10e3. Run r17 laid both
outlines out again with commit 1bda9f8, which clears every router marker away
from the maps' pin faces. On its layouts LVS and DRC pass, and routing keeps
only the markers at those faces; no other check has been run on them yet. The
block is not signed off: routing is open on both outlines, the constraint
checks of the base run of r15 are unfinished and the reduced outline's
frozen-logic item failed (see Status).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | +65.0 ps base (sign-off); +43.5 ps reduced (flow's final) | r15 |
| hold at SS and FF | >= 0 | base, sign-off, both modes: +19.9 ps SS, +4.6 ps FF, +10.1 ps TT; reduced (flow's): +24.8 ps SS, +8.3 ps FF | r15 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner (sign-off, base) | r15 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained and exceptions pass in the early sign-off of the placed layout (CI); on the final layout the audit did not finish (listed) | r15 |
| port registers from the mean arrival | within 30 ps | +11.8 ps (clk), +2.8 ps (hclk) at SS, the flow's report of the base layout; sign-off's clocks check did not finish (listed) | r15 |
| enqueue rate | 1 per cycle | 1.0000 with one busy queue on each of five channels; 0.9885 in the burst after the drain with 16 (listed miss) | r19 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels and 64-byte packets, and with 1 to 4 and mixed packets; 0.8960 with 16 and mixed packets (listed miss) | r19 |
| first segment latency | <= 11 cycles | 10 with the other channels busy, 9 on a quiet slice for every queue | r09 |
| utilization, base | 44% | 43.9% before placement, 47.9% final | r15 |
| utilization, reduced | about 53% | 50.6% placed, 53.2% final | r15 |
| middle band, reduced | <= about 60% | 53.5% | r15 |
| SLVT share | <= 32% of cells | 4.8% base, 2.4% reduced | r15 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | 1.21% on VDD, 1.34% on VSS base; 1.50% and 1.62% reduced (sign-off) | r15 |
| signal routing | M1 to M7 | M1 to M7 | r15 |
| placed cells | about 50,000 (ceiling 100,000) | 67,604 synthesized, 74,039 placed, 80,135 final | r15 |
| outline | about 4:1, die at most 46,682 um2 | 428.98 x 107.46 um core, 3.99:1, die 46,678 um2 | r16 |

## Status

The RTL is frozen. A later change needs a reason from a report, a review or
a failing test.

Closed:

- The specification, its review (R1 to R13, C1 to C6, M1, M2 and L1), the
  Murphi models of the handoff and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6, the size nearest the planned 50,000
  cells (r01).
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator, one of them the rate loads from 2 to 16 busy queues a
  channel. Coverage passes, and the mutant check passes with 26 of 30
  caught and 17 of 20 in the control draw (r20). The three filler mutants
  of the control draw that survive are proved to change no output
  (`make mutant-proofs`).
- Constraints for `func` and `scan_shift`, the flow from synthesis through
  the ECO to GDS for both outlines, the hand-off views of both outlines and
  their check, the equivalence proof, the early sign-off, and own checks for
  the floorplan and scan targets, kept pins, the SLVT share, a scan shift
  through every chain and unknowns after reset.
- Sign-off of the base layout of r15 passed lock, size, design, structure,
  placement, bench, coverage, crossings, equiv, grid, rtl, macros,
  electrical, parasitics, slack, corners, power, IR drop, gatesim and
  mutants. On the reduced outline, a run of the layout checks passed size,
  structure, placement, grid, equiv, electrical, parasitics, slack, corners,
  power, macros, IR drop (1.50% on VDD, 1.62% on VSS) and clocks (16 of 16),
  and found its one short in LVS and routing and three DRC markers.
- On both outlines of r17, LVS and DRC on sampled windows pass, and no
  router marker or open is left away from the maps' pin faces.

Open (each stands in `signoff/pending` with its figure):

- The base run could not finish clocks, sdc, constrained and exceptions,
  whose constraint audit of func at SS ran past its 60 minutes while a second
  run and CI shared the machine, and record needs `runs/signoff.csv` from a
  whole run with `--record`. These stand in the pending list until a whole
  run with the patience now set passes them.
- Routing: 397 router markers on each outline of r17, all on M4 at the maps'
  pin faces, where no legal M4 shape can reach a pin of a map turned R90
  inside its obstruction (design review row L1, run records r10 and r17).
  No marker lies elsewhere and no net is open.
- The reduced outline's frozen-logic item counts all 17,903 registers as
  changed, because the reduced outline swaps and stitches its scan flops anew
  from the frozen synthesized netlist. A start netlist with the base's scan
  chains would serve.
- The decision rate falls below one with mixed packets beyond four busy
  queues a channel: 0.8960 with 16 (`+test=rate_queues +queues=16
  +sizes=mixed`), and 0.9995 with four while a queue of the sixth channel
  holds packets without capacity. The workload at 16 busy queues a channel
  takes its burst after the drain at 0.9885 descriptors per edge. All three
  are run by `make bench-misses`, and sign-off's workload stays at one busy
  queue a channel until they pass (r19).
- Mutant survivors without a test that catches them (r20): 3 (a load
  request's claim on stage S1, which on this RTL waits only behind direct
  takes), 6 (a bit of the pool's second buffered write bus, never reached by
  two ready buffered writes at once), 20 (a cutter prefetch entry never freed,
  which no load that meets the rate misses) and 21 (which replacement fetches
  are asked for). The all-modules draw passes with 26 of 30, its bar.

Where sign-off itself could not serve the design, a row would start with
`tool:`; there is none.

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
| `make mutant-proofs` | the proofs that three filler mutants of sign-off's draw change no output, and their two controls |
| `make model` | the Murphi models of the handoff (outside CI) |
| `make views` | the hand-off views of one outline in `build/OUTLINE/views` (GDS, abstract LEF, Liberty and SPEF at SS and FF, routed netlist, SDC by mode) and their check |
| `make signoff` | both outlines to GDS and their views, and the whole sign-off |

A stage is redone when the content of its inputs changes, not their dates.
