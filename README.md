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

Figures come from the runs named in the last column, and `runs/README.rst`
gives each run's commit. The layouts of run r22 come from commit 725a80b: the
RTL frozen again with the cutter's prefetch, the outline of 4:1, the routing
fixes and the reduced outline laid out from the base's stitched netlist. The
whole sign-off of the base layout of r22 is run r23, made with the
configuration of commit 725a80b. The reduced outline of r22 has not had its
whole sign-off run. The whole sign-off of the base (r23) had not ended at landing: its
constraint audit was still running, so it gave no verdict and wrote no row
to `runs/signoff.csv`. The block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off (slack check of r23): +69.3 ps func, +6,436.8 ps scan_shift; reduced, the flow's final: +5.8 ps | r23, r22 |
| hold at SS and FF | >= 0 | base, sign-off, both modes: +21.6 ps SS, +7.5 ps FF, +11.9 ps TT; reduced, the flow's final: +23.0 ps SS, +7.5 ps FF | r23, r22 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner (slack check of r23, base) | r23 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained and exceptions pass on the base of r15 (r21) and in the early sign-off of the placed base of r22 (CI); on the base of r22 the audit had not ended at landing | r23 |
| port registers from the mean arrival | within 30 ps | +17.6 ps (clk), -1.2 ps (hclk) at SS, the flow's report of the base of r22; sign-off's clocks check passed on r15 (13.5 ps, r21) and had not ended on r22 | r23 |
| enqueue rate | 1 per cycle | 1.0000 with one busy queue on each of five channels; 0.9885 in the burst after the drain with 16 (listed miss) | r19 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels and 64-byte packets, and with 1 to 4 and mixed packets; 0.8960 with 16 and mixed packets (listed miss) | r19 |
| first segment latency | <= 11 cycles | 10 with the other channels busy, 9 on a quiet slice | r19 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um | r22 |
| utilization, base | 44% | 48.4% before placement, 50.6% placed, 53.3% final (listed) | r22 |
| utilization, reduced | about 53% | 57.2% placed, 60.1% final | r22 |
| middle band, reduced | <= about 60% | 57.6% placed | r22 |
| SLVT share | <= 32% of cells | 19.9% base, 20.4% reduced | r22 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | 1.25% on VDD, 1.23% on VSS, base (sign-off) | r23 |
| signal routing | M1 to M7 | M1 to M7 | r22 |
| placed cells | about 50,000 (ceiling 100,000) | 77,564 synthesized; 94,234 final base, 95,676 reduced | r22 |

## Status

The RTL is frozen again at commit 7ccce8d. The cutter's hot-queue prefetch
was added after the first freeze, because the bench showed 0.62 decisions
per edge with two busy queues a channel where the requirement asks for one
per cycle at every queue load (run records r19 and r22). A later change needs
a reason from a report, a review or a failing test.

Closed:

- The specification, its reviews (R1 to R13, C1 to C6, M1, M2, L1, and P1 to
  P3 of the prefetch change), the Murphi models of the handoff (`make model`)
  and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6, with the cutter's prefetch: one
  decision per cycle on five busy channels with 1 to 16 busy queues a channel
  and 64-byte packets, and with 1 to 4 and mixed packets (r19).
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator, one of them the rate loads. Coverage passes, and the
  mutant check passes with 26 of 30 caught in the draw of all modules and 17
  of 20 in the control draw (r20). The control draw's three survivors are
  proved to change no output (`make mutant-proofs`).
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
- Routing, DRC and LVS by class (r17, r22): no short and no open on either
  outline, LVS passes on the base (r23), and on the reduced outline every
  router marker lies at the maps' pin faces. The two tables' pin faces route
  clean.
- The reduced outline starts from the base's stitched netlist. Its frozen
  logic item passes (run of `--only frozen` on the layout of r22), its kept
  pins match the base (`make compare-pins`: 318 pins kept, 98 south pins
  moved up 7.020 um) and `make OUTLINE=shrink scan-sim` shifts all eight
  chains of its netlist (r22).
- The whole sign-off of the base layout of r22 (r23) passed lock, size,
  placement, structure, design, bench, coverage, mutants, grid, crossings,
  equiv, gatesim, lvs, macros, rtl, power, IR drop, electrical, parasitics,
  slack and corners before landing.

Open (each stands in `signoff/pending` with its figure):

- Routing: the 397 router markers at the maps' pin faces on each outline,
  where no legal M4 shape can reach a pin of a map turned R90 inside its
  obstruction (design review row L1, run records r10 and r17). The base also
  keeps three markers away from them: V5 cut spacing at the east map's face
  and two metal spacing markers between a wire and a bank's top edge, in the
  0.12 um between the banks and the first row above them (r22).
- DRC: one V5.S.1-2-3 marker on the sampled windows of the base, at (395.41,
  87.63) um beside the east map's pin face, where the router also leaves its
  V5 cut spacing marker (r23).
- The base's whole run (r23) had not finished clocks, sdc, constrained,
  exceptions, goals and record at landing, and `runs/signoff.csv` has no row
  for either outline yet. The constraint audit of the larger netlist ran
  over 75 minutes alone.
- The decision rate falls below one with mixed packets beyond four busy
  queues a channel: 0.8960 with 16 (`+test=rate_queues +queues=16
  +sizes=mixed`), and 0.9995 with four while a queue of the sixth channel
  holds packets without capacity. The workload at 16 busy queues a channel
  takes its burst after the drain at 0.9885 descriptors per edge. All three
  are run by `make bench-misses`, and sign-off's workload stays at one busy
  queue a channel until they pass (r19, review row P1).
- Utilization: the base netlist fills 48.4% of the core outside the macros
  before placement, against the 44% fixed at the outline's freeze, because
  the prefetch added 11% of cell area to a die whose area was already fixed
  (r22).
- The reduced outline has had no whole sign-off run on the layouts of r22.
- Mutant survivors without a test that catches them (r20): 3 (a load
  request's claim on stage S1, which on this RTL waits only behind direct
  takes), 6 (a bit of the pool's second buffered write bus, never reached by
  two ready buffered writes at once), 20 (a cutter prefetch entry never freed,
  which no load that meets the rate misses) and 21 (which replacement fetches
  are asked for). The draw of all modules passes with 26 of 30, its bar.
- Review row P3 (a write of `CW_BYTES` or `CW_OVERHEAD` during traffic) is
  settled by a rule in the interface specification, and no bench assertion
  holds software to it yet.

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
| `make compare-pins` | the reduced outline's kept pins against the base, on both final DEFs |
| `make check-cases` | every own check on its failing case in `tests/cases`, each expected to fail with its message |
| `make signoff` | both outlines to GDS and their views, the whole sign-off of each with `--record`, then every own check; it fails at the end if any of them failed |

A stage is redone when the content of its inputs changes, not their dates.
