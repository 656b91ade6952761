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
each run's commit. Nothing is signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | +49.6 ps (sign-off, current base layout); +87.2 ps reduced (flow's) | r08, r05 |
| hold at SS and FF | >= 0 | -5.2 ps at FF from scan_in[0] (sign-off, current layout); SS met | r08 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every corner | r06 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | early sign-off: sdc and constrained pass | r02 |
| port registers from the mean arrival | within 30 ps | +15.6 ps (clk), -1.0 ps (hclk) | r04 |
| enqueue rate | 1 per cycle | 1.0000 | r03 |
| decision rate | 1 per cycle | 1.0000 (five busy channels) | r03 |
| first segment latency | <= 11 cycles | 10 with the other channels busy, 9 on a quiet slice for every queue | r09 |
| utilization, base | 44% | 44.1% before placement, 47.6% final | r02, r04 |
| utilization, reduced | about 53% | 50.8% before placement, 52.8% final | r02, r05 |
| middle band, reduced | <= about 60% | 53.5% | r05 |
| SLVT share | <= 32% of cells | 2.3% base, 7.4% reduced | r04, r05 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | 3.40% on each rail (missed) | r06 |
| signal routing | M1 to M7 | M1 to M7 | r04 |
| placed cells | about 50,000 (ceiling 100,000) | 67,130 synthesized, 78,555 placed | r01, r04 |
| outline | about 4:1 | 353.2 x 130.7 um core, 2.7:1 | r02 |

## Status

Closed:

- The specification, its review (R1 to R13 and the later cases), the Murphi
  models of the handoff and a reference model in the bench.
- The RTL of every unit at CHANNELS = 6, the size nearest the planned 50,000
  cells (r01).
- The self-checking bench: twelve runs pass in Verilator and in the
  four-state simulator, with one enqueue and one decision per cycle and a
  first-segment latency of 10 with the other channels busy. Coverage passes,
  and 28 of 30 mutants are caught (r03, r09). The reference model follows
  each channel's weighted round robin and judges the order of its picks.
- Constraints for `func` and `scan_shift`, the flow from synthesis to GDS for
  both outlines, the equivalence proof of the placed netlist, the early
  sign-off, and own checks for the floorplan and scan targets, kept pins, the
  SLVT share, a scan shift through every chain and unknowns after reset.

Open (each stands in `signoff/pending` with its figure):

- Sign-off has not passed. The first whole run (r06) failed routing, LVS
  shorts, DRC (3 markers) and IR drop (3.40% at the tail table against 3%).
  Its mutant miss (23 of 30) is answered by the bench of r07, and its
  port-buffer and scan-shift reset misses are gone on the current layout
  (r08), where hold at FF still misses by 5.2 ps after the scan-in buffer.
  Its `rtl` check read RTL newer than its netlist.
- The detailed router leaves 574 to 640 markers in each layout, after global
  routing left 57 gcell edges over capacity.
- A rule 1 pick (a segment into the channel's open codeword) leaves its
  queue's credit unchanged in the filler, where the interface specification
  lowers it. The bench case `+test=rule1_credit` shows it and is run by
  `make bench-misses`, outside the twelve runs.
- With a second busy queue on each of the five busy channels the slice makes
  0.62 decisions per edge instead of one (`+test=rate_queues`, also run by
  `make bench-misses`).
- The outline is 2.7:1 rather than the requirement's 4:1, because the design
  is 1.3 times the planned cell count and the width is set by the map macros.
- The hand-off views are built for the base outline only (`make views`, see
  the integration notes, section Hand-off views); the reduced outline's are
  not yet built.
- The RTL is not yet frozen.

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
| `make model` | the Murphi models of the handoff (outside CI) |
| `make views` | the hand-off views of one outline in `build/OUTLINE/views` (GDS, abstract LEF, Liberty and SPEF at SS and FF, routed netlist, SDC by mode) and their check |
| `make signoff` | both outlines to GDS and their views, and the whole sign-off |

A stage is redone when the content of its inputs changes, not their dates.
