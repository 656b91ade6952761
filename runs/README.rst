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
=====  ========  ================  ==========  ==========  ================  ========  =====  =========

Overflow counts gcell edges over capacity after global routing, DRC the
markers left by the detailed router. The placed pictures ``base_placed.png``
and ``shrink_placed.png`` are the flow's own placement pictures scaled to 900
pixels, and ``base_routed.png`` is its final picture, likewise scaled.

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
