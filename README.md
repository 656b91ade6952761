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
gives each run's commit. The layouts of run r24 come from commit 83a7824: the
RTL frozen at 7ccce8d with the cutter's prefetch, the outline of 4:1, the
routing fixes of r17 and r24, and the reduced outline laid out from the base's
stitched netlist. Run r25 is `make signoff` from a clean checkout of commit
26d1f37, whose layouts equal those of r24, with both whole sign-off runs made
again in that checkout after the first pair ran out of memory. Run r27 is
`make signoff` from a clean checkout of commit b422d84: the same base layout
(final DEF byte-equal to r24's), whose whole sign-off again ends SIGNOFF OPEN
on the same figures. Run r29 is sign-off of the reduced outline's layout of
commit cd7a62f (with its port buffers), rebuilt byte-equal at commit 6fa5d4b,
with every check but the constraint audit (`--only`, so no verdict). The
rate fix of r31 changes the cutter, filler and queue manager after these
layouts, and its RTL has been synthesized and run on the bench and sign-off's
bench and coverage checks only.

The whole sign-off of the base (r25, and again r27) ends SIGNOFF OPEN: 27
checks pass, and routing stays open on the maps' pin-face markers alone,
which stand in `signoff/pending`. The block is not signed off. The reduced
outline has had no complete whole run of its current layout: its constraint
audit (clocks, sdc, constrained, exceptions) has not finished on it in any
session, and `runs/signoff.csv` holds no row for it.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 900 MHz, setup slack >= 0 | base, sign-off: func +67.1 ps SS, +269.3 ps FF, +201.5 ps TT; scan_shift +6,435.0 ps SS; reduced (layout of r24), sign-off: func +23.3 ps SS, +262.2 ps FF, +194.8 ps TT, scan_shift +6,418.4 ps SS | r25 |
| hold at SS and FF | >= 0 | base, sign-off, both modes: +21.4 ps SS, +7.5 ps FF, +11.9 ps TT; reduced (layout of cd7a62f), sign-off's slack check: +22.9 ps SS, +7.2 ps FF, +12.7 ps TT | r25, r29 |
| fabric clock | 400 MHz, 75 ps uncertainty | setup and hold met in every mode and corner (slack checks of r25, both outlines) | r25 |
| port budgets | north 400/450 ps, south 500 ps, east 550/600 ps, AHB 1.1 ns | sdc, constrained, exceptions and slack pass on the base; the early sign-off of the placed base passes in CI | r25 |
| port registers from the mean arrival | within 30 ps | port skew 15.4 ps, base (clocks check passed) | r25 |
| enqueue rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, the burst after the drain included | r31 |
| decision rate | 1 per cycle | 1.0000 with 1 to 16 busy queues on each of five channels, 64-byte and mixed packets, with and without a parked queue | r31 |
| first segment latency | <= 11 cycles | 10 with the other channels busy, 9 on a quiet slice | r19 |
| outline | about 4:1, die at most 46,682 um2 | core 428.976 x 107.460 um, 3.99:1, die 46,678 um2; reduced core 428.976 x 100.440 um | r16, r24 |
| utilization, base | 44% | 48.4% before placement, 53.4% final (listed) | r24 |
| utilization, reduced | about 53% | 56.4% before placement, 60.1% final | r24 |
| middle band, reduced | <= about 60% | 57.6% placed | r24 |
| SLVT share | <= 32% of cells | 19.8% base, 20.4% reduced | r24 |
| static IR drop | <= 3% per rail, 1.5 mW a macro | base 1.25% on VDD, 1.23% on VSS; reduced 1.52% and 1.23% (sign-off) | r25 |
| signal routing | M1 to M7 | M1 to M7 | r24 |
| placed cells | about 50,000 (ceiling 100,000) | 77,564 synthesized; 94,268 final base, 95,681 reduced | r24 |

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
  four-state simulator, one of them the rate loads. Coverage passes. The
  mutant check catches 30 of 30 in the draw of all modules and 17 of 20 in
  the control draw (r29, bench of commit 319c53d with the `load_wait` test
  of r28). The control draw's three survivors are
  proved to change no output (`make mutant-proofs`). Every run holds
  software to the codeword register rule of review row P3, and `make
  bench-cases` shows that assertion failing on a write in traffic.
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
  the maps' pin faces, after the sliver between the pool row and its first
  row was blocked. Sign-off's DRC and LVS pass on both outlines (r25).
- `make signoff` from a clean checkout (r25) rebuilt synthesis and both
  layouts equal to those of r24, and its views checks and every own check
  passed.
- The reduced outline starts from the base's stitched netlist. Its frozen
  logic item passes, its kept pins match the base (318 kept, 98 south pins
  moved up 7.020 um) and `make OUTLINE=shrink scan-sim` shifts all eight
  chains of its netlist (r25).
- The whole sign-off of the base layout of r24 (r25, SIGNOFF OPEN) passed
  lock, size, placement, structure, design, grid, bench, crossings,
  coverage, equiv, lvs, rtl, electrical, parasitics, slack, corners, macros,
  power, gatesim, IR drop, drc, mutants, exceptions, constrained, clocks,
  sdc and goals, and wrote its figures to `runs/signoff.csv`. Its constraint
  audit took 2 hours 24 minutes.

Open (each stands in `signoff/pending` with its figure, or is listed here):

- Routing: the 397 router markers at the maps' pin faces on each outline,
  where no legal M4 shape can reach a pin of a map turned R90 inside its
  obstruction (design review row L1, run records r10 and r17). Sign-off's
  routing check counts them as 557 items on M4 (368 shorts, 151 spacing, 36
  corner spacing, 2 end-of-line keep-outs) on each outline, and nothing else.
- The reduced outline's whole run of r25 failed its electrical check:
  `cap_data[0]` to `cap_data[2]` met logic with no buffer, because its setup
  repair, which swaps no pins, had removed their port buffers. The ECO now
  puts a buffer behind every read input without one (commit cd7a62f), and
  the reduced outline laid out with it keeps 397 markers at the maps, +11.9
  ps of setup, and passes sign-off's electrical check (13 of 13) and frozen
  item (`--only electrical,frozen`, r25). Run r29 took that layout through
  every check but the constraint audit: 24 passed and routing failed only
  on the maps' pin faces (SIGNOFF PARTIAL). Its whole run with the audit
  has not been made, so `runs/signoff.csv` has no row for it. In the
  whole run of r25 every other check that ended passed, routing aside
  (the maps' pin faces alone); it was stopped at landing, in its constraint
  audit of `scan_shift`.
- The three rate loads that were listed misses pass since r31, and
  sign-off's workload now runs 16 busy queues a channel. A probe for mutant
  3 (r26) saw 0.74 decisions per edge from a stream of one 64-byte
  descriptor an edge spread over the 80 queues of five channels in turn.
  It was not checked against the rate loads' rule that every busy queue
  holds a packet, nor run again on the RTL of r31, so it stands as an open
  finding, not yet a listed miss.
- Utilization: the base netlist fills 48.4% of the core outside the macros
  before placement, against the 44% fixed at the outline's freeze, because
  the prefetch added 11% of cell area to a die whose area was already fixed
  (r22). The rate fix adds 50 um2 more (r31).
- Mutant 3 now has a test at the ports (`load_wait` in the latency run,
  r28): the plan bounds a load's wait for S1 to three cycles and the
  latency of a packet that comes back from the pool behind its queue's
  only packet to 27 edges; the mutant gives 49 to 52. The claim costs one
  decision when a load waits behind three or more direct takes with five
  busy channels, which the rate loads do not show (r28). The test of
  mutant 21 acts on queue 19 alone, where the mutated term lands in
  the flattened netlist, and the pool pair test relies on the order in
  which the queue manager reuses slots after a reset; nothing at the ports
  shows that it still reaches its condition if that order changes.

Where sign-off itself could not serve the design, a row would start with
`tool:`; there is none.

## Release

No release is tagged, and the block is not signed off. The release run is
one `make signoff` from a clean checkout. Its last attempt (r27, commit
b422d84) rebuilt synthesis and both layouts byte-equal to those of r24 and
cd7a62f, passed the views checks, and gave the base's whole sign-off as
SIGNOFF OPEN with routing open at the maps' pin faces alone. Its reduced
outline's whole run did not end: beside the base's run it ran the machine
out of memory, and under the memory pacer it waited for the base's audit
and was stopped before its own audit ended. Two whole runs here take about
3 hours 15 minutes each and do not fit side by side in 47 GB, so one
`make signoff` takes about 6 hours 40 minutes.

Version 1.0 waits for one `make signoff` whose reduced outline's whole run
ends with no failure beyond the listed pin-face markers. Until then the
hand-off candidate is commit 6fa5d4b: its base outline is the layout that
r25 and r27 signed off as OPEN, and its reduced outline is the layout of
cd7a62f, which r29 checked with every check but the constraint audit. The
integration notes list the pins, outlines, views and known limits of both.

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
