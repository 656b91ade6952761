Runs
====

One row for each run that decided something. Setup and hold are worst slack
at the slow corner (hold also at the fast one), from the flow's own reports
with ideal clocks before the tree and extracted parasitics after routing, or
from sign-off where the row says so. Area is standard-cell area.

=====  ========  ================  ==========  ==========  ================  ========  =====  =========
run    commit    stage reached     WNS (ps)    TNS (ps)    hold (ps)         overflow  DRC    area um2
=====  ========  ================  ==========  ==========  ================  ========  =====  =========
r01    00e00c2   synthesis         \-          \-          \-                \-        \-     10,769
r02    6d27c2b   placement, base   +8.6        0           -74.7 (no tree)   \-        \-     12,497
r02    6d27c2b   placement, red.   -14.2       -260        -75.1 (no tree)   \-        \-     12,496
r03    4cef575   bench             \-          \-          \-                \-        \-     \-
r04    4256fca   final, base       +57.3       0           +16.1 / +2.6      57        585    13,133
r05    4256fca   final, reduced    +87.2       0           +16.7 / +1.3      \-        574    13,052
r06    4256fca   sign-off, base    met         0           -53 (scan, FF)    57        585    13,133
r07    406b26f   final, base       +38.6       0           +9.4 / +2.8       \-        640    13,013
r08    406b26f   sign-off timing   +49.6       0           -5.2 (FF)         \-        640    13,013
r09    96631ad   bench, mutants    \-          \-          \-                \-        \-     \-
r10    9a27686   final, base       +76.4       0           +14.8 / -1.6      0 (65)    444    13,064
r11    ee932f3   final, base       +75.7       0           +21.7 / +8.2      0 (65)    435    13,200
r12    9eb9802   final, base       +65.7       0           +18.0 / +8.2      0 (67)    425    13,191
r12    9eb9802   final, reduced    +39.9       0           +20.8 / +7.6      0 (78)    432    13,196
r12    7b1728e   sign-off, base    +86.2       0           +13.3 / +0.2      \-        425    13,191
r13    246f849   final, base       +41.8       0           +24.0 / +8.0      0 (75)    420    13,158
r13    246f849   final, reduced    +88.8       0           +22.0 / +7.5      0 (164)   424    13,190
r14    20b2205   final, base       +41.8       0           +24.0 / +8.0      0 (75)    421    13,162
r14    20b2205   final, reduced    +88.8       0           +22.0 / +8.1      0 (164)   424    13,197
r15    da96c32   final, base       +58.8       0           +20.2 / +7.1      0 (56)    429    13,206
r15    da96c32   final, reduced    +43.5       0           +24.8 / +8.3      0 (126)   425    13,165
r15    e9b10e3   sign-off, base    +65.0       0           +19.9 / +4.6      0 (56)    429    13,206
r15    e9b10e3   sign-off, red.    +59.5       0           +23.7 / +7.9      0 (126)   425    13,165
r16    a2dc36e   final, base       +66.0       0           +25.8 / +8.4      0 (56)    435    13,273
r16    a2dc36e   global route,     +49.4       0           +9.5 / +1.5       0 (70)    \-     12,577
                 reduced
r17    1bda9f8   final, base       +59.3       0           +25.5 / +8.1      0 (56)    397    13,182
r17    1bda9f8   final, reduced    +44.8       0           +26.0 / +8.1      0 (126)   397    13,168
r18    a980aa9   final, reduced    +75.7       0           +24.9 / +8.0      \-        424    13,254
r19    31f501c   bench             \-          \-          \-                \-        \-     \-
r20    93f5fd7   bench, mutants    \-          \-          \-                \-        \-     \-
r21    ba8163c   sign-off, audit   \-          \-          \-                \-        429    13,206
r22    725a80b   final, base       +58.3       0           +22.8 / +7.9      0 (149)   400    14,684
r22    725a80b   final, reduced    +5.8        0           +23.0 / +7.5      0 (1277)  397    14,745
r23    725a80b   sign-off, base    +69.3       0           +21.6 / +7.5      0 (149)   400    14,684
r24    83a7824   final, base       +55.4       0           +22.8 / +7.8      0 (149)   397    14,686
r24    83a7824   final, reduced    +11.9       0           +23.0 / +7.4      0 (1277)  397    14,745
r25    26d1f37   sign-off, base    +67.1       0           +21.4 / +7.5      0 (149)   397    14,686
r25    cd7a62f   final, reduced    +11.9       0           +23.0 / +7.4      0 (1277)  397    14,746
r26    e94b722   bench, mutants    \-          \-          \-                \-        \-     \-
r27    b422d84   sign-off, base    +67.1       0           +21.4 / +7.5      0 (149)   397    14,686
r28    319c53d   bench, mutants    \-          \-          \-                \-        \-     \-
r29    6fa5d4b   sign-off, red.    +23.4       0           +22.9 / +7.2      0 (1277)  397    14,746
                 (no audit)
r30    cffb257   sign-off, red.    +23.4       0           +22.9 / +7.2      0 (1277)  397    14,746
r31    004a4d6   bench, synthesis  \-          \-          \-                \-        \-     11,691
r32    a06c80f   final, base       +53.8       0           +24.6 / +6.5      0 (281)   397    14,880
r32    a06c80f   final, reduced    +4.8        0           +22.4 / +6.6      0 (2340)  397    15,004
r32    a06c80f   sign-off, base    +67.5       0           +24.2 / +4.1      0 (281)   397    14,880
r32    a06c80f   sign-off, red.    +11.7       0           +22.9 / +6.2      0 (2340)  397    15,004
r33    58a38b8   bench, mutants    \-          \-          \-                \-        \-     \-
r34    afd82cd   bench, mutants,   \-          \-          \-                \-        \-     11,966
                 synthesis
r35    736aba5   final, base       +46.2       0           +22.1 / +5.9      0 (437)   397    14,840
r35    736aba5   final, reduced    -1.8        -4.6        +21.3 / +7.3      0 (1968)  397    15,038
r36    95a94f8   sign-off slack,   +2.5        0           +7.0 (FF)         0 (1968)  397    15,038
                 reduced
r36    604dd22   final, base       +46.3       0           +22.1 / +5.9      0 (437)   397    14,840
r36    604dd22   final, reduced    +0.5        0           +21.3 / +7.2      0 (1968)  397    15,039
r37    604dd22   bench (stream     \-          \-          \-                \-        \-     \-
                 seeds)
r38    604dd22   sign-off, base    +53.2       0           +21.3 / +4.5      0 (437)   397    14,840
r38    604dd22   sign-off, red.    +4.8        0           +20.6 / +7.0      0 (1968)  397    15,039
r38    c7a295c   final, base,      +6.8        0           +23.0 / +7.9      \-        397    14,790
                 M2 to M7
r38    c7a295c   final, red.,      -66.7       -6,449      +21.3 / +8.0      \-        397    14,813
                 M2 to M7
r39    04ab9b9   final, base       +41.8       0           +22.2 / +5.9      0 (437)   397    14,840
r39    04ab9b9   final, reduced    +1.0        0           +21.5 / +7.3      0 (1968)  397    15,039
r39    e2da61c   final, base       +44.3       0           +20.2 / +7.8      \-        397    \-
r39    e2da61c   final, reduced    +9.0        0           +21.0 / +6.9      \-        397    \-
r39    cfefe0a   final, reduced    +21.1       0           +20.9 / +7.3      \-        397    15,161
                 (1 slew miss)
r40    a3cf415   final, base       +44.3       0           +20.2 / +7.8      \-        397    14,831
r40    a3cf415   final, reduced    +9.0        0           +21.0 / +6.9      \-        397    15,046
r40    a3cf415   sign-off, base    +59.3       0           +19.9 / +7.8      \-        397    14,831
r41    51a25db   final, base       +29.1       0           +23.0 / +7.6      0 (368)   397    14,856
r41    51a25db   final, reduced    +15.2       0           +20.9 / +6.9      0 (1924)  397    14,987
r41    d184131   sign-off, base    +47.6       0           +22.8 / +7.4      0 (368)   397    14,856
r41    d184131   sign-off, red.    +25.4       0           +20.7 / +6.8      0 (1924)  397    14,987
r42    89c70a5   final, base       +24.1       0           +23.8 / +7.9      0 (238)   397    15,065
r42    89c70a5   final, reduced    -57.3       -1,688      +22.1 / +6.9      0 (1365)  397    15,217
r42    c9beae9   sign-off, base    +31.3       0           +23.1 / +7.1      0 (238)   397    15,065
r43    344439b   droute, base      +9.0        0           \-                0 (2262)  1214   \-
r43    344439b   droute, red.      -92.9       \-          \-                1 (2273)  1040   \-
r43    1c95668   final, base       +15.3       0           +19.2 / +6.8      0 (675)   397    15,292
r43    1c95668   final, reduced    +18.9       0           +21.8 / +6.3      0 (3146)  397    15,347
r43    1c95668   sign-off, base    +16.6       0           +18.9 / +6.7      0 (675)   397    15,292
r43    1c95668   sign-off, red.    +25.8       0           +21.8 / +5.7      0 (3146)  397    15,347
                 (slack only)
r44    ac28a2a   bench             \-          \-          \-                \-        \-     \-
r44    c2416da   global route,     -55.9       \-          \-                (1415)    \-     \-
                 base (stopped)
r44    08e01e8   global route,     -30.7       -581        +16.7 / +5.1      (6409)    \-     14,943
                 base (stopped)
r44    08e01e8   global route,     \-          \-          \-                (11013)   \-     15,003
                 reduced (failed)
r44    25577c8   global route,     -19.1       -699        +6.7 / -0.0       0 (3887)  \-     15,060
                 reduced
r44    25577c8   detailed route,   +8.7        0           +12.8 / +2.9      0 (1011)  397    15,018
                 base
r44    25577c8   final, base       +9.7        0           +20.4 / +7.3      0 (1011)  397    15,979
r44    25577c8   detailed route,   -0.7        -1.8        +9.9 / -2.5       0 (3887)  397    \-
                 reduced
r45    d63bf05   global route,     +14.0       0           +3.7 / -0.0       0 (78)    \-     \-
                 base
r45    d63bf05   global route,     +7.2        0           +10.4 / -0.0      0 (840)   \-     \-
                 reduced
r45    d63bf05   detailed route,   +30.5       0           -1.9 / -4.6       0 (78)    397    \-
                 base
r45    d63bf05   detailed route,   +20.6       0           +7.2 / -3.1       0 (840)   397    \-
                 reduced
r45    d63bf05   final, base       +30.0       0           +22.9 / +5.4      0 (78)    397    15,798
r45    d63bf05   final, reduced    +21.2       0           +22.0 / +6.1      0 (840)   397    15,768
r45    a384a20   sign-off, base    +35.5       0           +22.6 / +2.5      0 (78)    397    15,798
r45    a384a20   sign-off, red.    +29.8       0           +22.7 / +6.5      0 (840)   397    15,768
r46    627df3b   global route,     -74.4       -17,282     +19.6 / +5.6      \-        \-     \-
                 base
r46    e85b3b9   global route,     -1.1        -1.1        +4.5 / -0.0       0 (126)   \-     \-
                 base
r46    e85b3b9   global route,     +2.6        0           +11.8 / +0.1      0 (1044)  \-     \-
                 reduced
r46    e85b3b9   detailed route,   +13.9       0           -3.2 / -7.6       0 (126)   397    \-
                 base
r46    e85b3b9   detailed route,   +16.3       0           +11.6 / -2.3      0 (1044)  397    \-
                 reduced
r46    e85b3b9   final, base       +13.6       0           +21.7 / +7.5      0 (126)   397    15,741
r46    e85b3b9   final, reduced    +14.1       0           +19.3 / +4.4      0 (1044)  397    15,886
r46    0122264   sign-off, base    +21.7       0           +21.5 / +5.9      0 (126)   397    15,741
r46    0122264   sign-off, red.    +19.8       0           +19.4 / +6.5      0 (1044)  397    15,886
r47    92f9c25   global route,     +24.8       0           +15.8 / +1.1      0 (1089)  \-     \-
                 base
r47    92f9c25   global route,     +1.6        0           +5.5 / -0.0       0 (4328)  \-     \-
                 reduced
r47    92f9c25   detailed route,   +47.7       0           +17.2 / +2.5      0 (1089)  397    \-
                 base
r47    92f9c25   detailed route,   -0.5        -0.5        +7.9 / +1.1       0 (4328)  410    \-
                 reduced
r47    92f9c25   final, base       +53.8       0           +23.6 / +7.5      0 (1089)  397    15,891
r47    92f9c25   final, reduced    +11.2       0           +23.7 / +7.2      0 (4328)  411    16,081
r47    92f9c25   sign-off, base    +61.7       0           +23.6 / +7.1      0 (1089)  397    15,891
r47    92f9c25   sign-off, red.    +23.6       0           +23.0 / +6.9      0 (4328)  411    16,081
r47    8ecca63   global route,     +3.1        0           +6.4 / -0.1       0 (5724)  \-     \-
                 reduced
r47    8ecca63   detailed route,   -37.6       -37.6       +11.5 / +2.2      0 (5724)  404    \-
                 reduced
r48    c0128eb   global route,     +2.3        0           +17.4 / +2.0      0 (4780)  \-     \-
                 reduced
r48    c0128eb   detailed route,   +20.9       0           +4.0 / -0.1       0 (4780)  397    \-
                 reduced
r48    c0128eb   final, reduced    +23.2       0           +21.6 / +6.7      0 (4780)  397    16,052
r48    c0128eb   sign-off, base    +61.7       0           +23.6 / +7.1      0 (1089)  397    15,891
r48    c0128eb   sign-off, red.    +32.8       0           +21.4 / +6.6      0 (4780)  397    16,052
                 (not ended)
r49    d42676a   final, base       +53.8       0           +23.6 / +7.5      0 (1089)  397    15,891
r49    d42676a   final, reduced    +23.2       0           +21.6 / +6.7      0 (4780)  397    16,052
r49    d42676a   sign-off, base    +61.7       0           +23.6 / +7.1      0 (1089)  397    15,891
r49    d42676a   sign-off, red.    +32.8       0           +21.4 / +6.6      0 (4780)  397    16,052
r50    c977771   final, base       +49.5       0           +25.5 / +7.8      0 (449)   397    16,151
r50    c7652f3   final, reduced    +3.5        0           +23.5 / +5.7      0 (2901)  397    16,257
r50    c977771   sign-off, base    +55.7       0           +25.1 / +4.3      0 (449)   397    16,151
r50    c7652f3   sign-off, red.    +29.6       0           +23.2 / +5.4      0 (2901)  397    16,257
r51    a6a2be0   final, base       +27.2       0           +21.5 / +7.5      0 (481)   397    16,185
r51    a6a2be0   final, reduced    +8.2        0           +20.7 / +6.4      0 (3869)  397    16,212
r51    a6a2be0   sign-off, base    +41.7       0           +20.4 / +6.9      0 (481)   397    16,185
r51    a6a2be0   sign-off, red.    +16.5       0           +19.6 / +5.7      0 (3869)  397    16,212
r52    07cef0b   bench, mutants    \-          \-          \-                \-        \-     \-
r52    07cef0b   sign-off, base    +41.7       0           +20.4 / +6.9      0 (481)   397    16,185
r52    07cef0b   sign-off, red.    +16.5       0           +19.6 / +5.7      0 (3869)  397    16,212
=====  ========  ================  ==========  ==========  ================  ========  =====  =========

Overflow counts gcell edges over capacity after global routing; from r10 on
it counts edges over their real capacity, with the edges that reach into the
25% held back for detailed routing in brackets. DRC counts the markers left
by the detailed router. The placed pictures ``base_placed.png``
and ``shrink_placed.png`` are the flow's own placement pictures scaled to 900
pixels, and ``base_routed.png`` and ``shrink_routed.png`` are their final
pictures, likewise scaled. All four come from the layouts of run r51.

``signoff.csv`` is written by ``signoff run --record`` and compared by
sign-off's record check. Its rows are those of the two runs of r51.

Records:

* ``r01_first_synthesis.rst``: cell counts for CHANNELS 6 to 8, and the choice.
* ``r02_placement.rst``: both outlines placed, band densities.
* ``r03_bench.rst``: the bench on the RTL, the faults it found and the fixes.
* ``r04_first_routed.rst``: the first routed base layout.
* ``r05_reduced_outline.rst``: the reduced outline routed and its kept pins.
* ``r06_signoff.rst``: the first whole sign-off run.
* ``r07_current_rtl.rst``: the current RTL laid out again, and the mutant check.
* ``r08_timing_current.rst``: structure, electrical and slack on that layout.
* ``r09_bench_order.rst``: seed 23, the credits of rule 1 picks, and the mutants
  that the pick order check catches.
* ``r10_table_pins.rst``: the tail table's pins, the pool row moved as one, and
  why the map pin faces keep their markers.
* ``r11_eco_margins.rst``: hold margins in the ECO for port paths and the
  full reroute.
* ``r12_power_grid.rst``: the denser grid over the pool, and the whole sign-off
  of that layout.
* ``r13_routability.rst``: placement aimed at 90% of routing capacity, both
  outlines.
* ``r14_port_margin.rst``: a 20 ps hold margin on port paths.
* ``r15_final_layouts.rst``: setup repair at placement, both outlines, and
  their whole sign-off.
* ``r16_floorplan_4to1.rst``: the outline at 4:1 from the die area goal, the
  trials of the map and pool row arrangement, and the grid and table fixes at
  the macros' pin faces.
* ``r17_routing_classes.rst``: the router's, DRC's and LVS's findings away
  from the map pin faces, by class, and their fixes in both outlines.
* ``r18_reduced_frozen.rst``: the reduced outline from the base's stitched
  netlist, its frozen item and scan shift, and the kept-pin cases.
* ``r19_decision_rate.rst``: the decision rate at 1 to 16 busy queues a
  channel, 64-byte and mixed, before and after the cutter's prefetch change.
* ``r20_mutants.rst``: mutant survivors before and after that change, the
  tests that catch two of them and the proofs of the control draw's three.
* ``r21_constraint_audit.rst``: clocks, sdc, constrained and exceptions of
  the base layout of r15, run alone.
* ``r22_closure_layouts.rst``: the prefetch RTL laid out at 4:1 in both
  outlines, the head table's pin face, and the reduced outline's frozen item.
* ``r23_base_signoff.rst``: the whole sign-off of the base layout of r22,
  which had not ended at landing.
* ``r24_bank_sliver.rst``: the sliver between the pool row and its first row
  blocked, and both outlines routed with only the maps' markers left.
* ``r25_release_signoff.rst``: ``make signoff`` from a clean checkout, the
  whole sign-off of both outlines, and the reduced outline's port buffers.
* ``r26_mutant_tests.rst``: the tests that catch mutants 6, 20 and 21, why 3
  survives, and the check of codeword register writes in traffic.
* ``r27_release_run.rst``: ``make signoff`` from a clean checkout of b422d84:
  the base's whole run and four attempts at the reduced outline's.
* ``r28_mutant3.rst``: the load's claim on S1 bounded in the plan, and the
  test at the ports that catches mutant 3.
* ``r29_reduced_checks.rst``: the reduced outline's layout of cd7a62f through
  every sign-off check but the constraint audit.
* ``r30_reduced_signoff.rst``: the reduced outline's whole sign-off of
  cffb257, alone, with its constraint audit.
* ``r31_rate_fix.rst``: one decision per cycle at sixteen busy queues, the
  burst from the free list, and the three listed misses moved into the bench.
* ``r32_release_run.rst``: ``make signoff`` from a clean checkout of a06c80f,
  the rate fix laid out and both whole sign-offs one after the other.
* ``r33_mutant108.rst``: the spill set's write to the free list in the plan,
  and the test at the ports that catches mutant 108 of the control draw.
* ``r34_stream_rate.rst``: the stream of r26 as a rate load, 0.5500 decisions
  per edge with 64-byte packets, the skipped turns after a first packet, and
  the filler fix that brings the stream to one decision per edge.
* ``r35_stream_fix_layouts.rst``: both outlines laid out from the filler fix
  of r34, with the reduced outline 1.8 ps short at SS.
* ``r36_reduced_setup.rst``: where the reduced outline lost its setup slack
  in the ECO, two fixes tried, and the ECO's setup margin and second limit
  repair kept.
* ``r37_stream_seeds.rst``: the stream at seeds 1 to 40, 0.8000 decisions per
  edge at four to seven of them, and the pattern in the trace.
* ``r38_release_run.rst``: ``make signoff`` of 604dd22, both outlines FAIL on
  one V0 marker each, and signal routing on M2 to M7 tried against it.
* ``r39_m1_crossings_stream_fix.rst``: the ECO step that routes M1 wires
  across a pin again, the stream fix with its review faults mended, its
  layouts, and the exact guess tried and taken back.
* ``r40_release_run.rst``: ``make signoff`` of a3cf415, the base OPEN on the
  maps' pin faces alone, and the reduced outline's parts of sign-off.
* ``r41_release_run.rst``: the layout timer's blind spot on constant nets
  found and limits repaired with case analysis lifted, and ``make signoff``
  of d184131, both outlines OPEN on the maps' pin faces alone.
* ``r42_design_faults.rst``: seven design faults mended and laid out once,
  the reduced outline's setup miss, and make signoff of both outlines.
* ``r43_reduced_setup.rst``: the reduced outline's setup miss mended by path
  margins in synthesis, the placement trials on the way, both outlines laid
  out again and signed off.
* ``r44_rate_faults.rst``: fetched packets that go back to the pool, the
  credit reload rule, the rates at the reset codeword size, and layouts that
  did not route at 52% utilization.
* ``r45_weights_five.rst``: the reload rule and channel choice that keep the
  weights with five busy channels, the utilization limit stated as a miss,
  both outlines laid out from a clean checkout and signed off.
* ``r46_pool_write.rst``: a lost write in the pool's write buffer mended, a
  fetch choice that meets the rate at the reset codeword size but not the
  clock, and both outlines laid out with the pool's fix and signed off.
* ``r47_fetch_choice.rst``: the fast fetch choice restructured to meet the
  clock and laid out, the rate at the reset codeword size over 512 pairs in
  both simulators, 14 router markers left on the reduced outline, and both
  outlines signed off.
* ``r48_reduced_mouth.rst``: the reduced outline's shorts beside the east
  map's west end removed by leaving out one M5 strap pair there, the
  ``map_cur_mixed`` test, the base's sign-off, and the reduced outline's
  routing check run alone.
* ``r49_signoff_run.rst``: both outlines laid out again from an empty build
  folder and one ``make signoff`` to its end.
* ``r50_rate_openers.rst``: the rate at the reset codeword size over 1,024
  load and seed pairs, openers after a run of one-segment codewords and the
  guess for a packet on its way mended, a limit repair on the routed wires,
  and both outlines laid out and signed off.
* ``r51_owed_replacement.rst``: a replacement that misses its pick's cycle
  asks first in the next, a load withholds a pick only when L1 stays taken,
  the rate at the reset codeword size outside symbol ends, both outlines
  laid out and signed off, and the mutant check's new survivor.
* ``r52_replace_wish_test.rst``: the test ``latency_behind`` for the
  replacement wish's survivor, the prefetch tests' fill read, and one
  ``make signoff`` from an empty build folder.
