r27: make signoff from a clean checkout of b422d84
==================================================

``make signoff`` ran in a fresh clone of commit b422d84, with ``build/``
empty, from 06:26 UTC. That commit starts the base's whole sign-off as soon
as the base's views exist, beside the reduced outline's layout and whole
run, with seven cores each. The run's logs were on a machine that is gone;
this record keeps the lines that were read while it ran.

Rebuild
-------

Synthesis, the base layout and its views took 12 minutes. The base's final
DEF is byte-equal to those of r24 and r25. The reduced outline's layout
took 16 minutes (06:38 to 06:54), and its final DEF equals the one of
commit cd7a62f, which carries the three port buffers. The views of both
outlines passed their check.

Base
----

The base's whole run, ``signoff run signoff/dps_slice.toml -j 7 --record``,
ran from 06:38:35 to 09:53:01 (3 hours 14 minutes) and ended::

    SIGNOFF OPEN dps_slice (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing failed only on the maps' pin-face markers on M4 (Short 368,
Metal_Spacing 151, Corner_Spacing 36, Lef58EolKeepOut 2), the row of the
pending list (design review row L1). Check times: lvs 1,804 s, drc
3,669 s, mutants 4,032 s, routing 3,883 s, and the constraint audit
(clocks, sdc, constrained, exceptions) 11,642 s. The mutant check caught
as many as in r25; first-draw survivor 3 and control survivors 92, 103
and 109 (proved equivalent, ``make mutant-proofs``) remained.

Record wrote 17 figures to ``runs/signoff.csv``, and they equal those of
r25, which the file already held: synthesized cells 77,544, die
46,678.3 um2, core 46,097.8 um2, cell area 14,686.3 um2, wire length
980,831 um, power 105.53 mW, bench decision and enqueue rates 1,
first-segment latency 10 edges, setup slack +67.1 ps and hold slack
+7.5 ps. The committed file is therefore unchanged.

Reduced outline
---------------

The reduced outline's whole run gave no verdict. Its first start, inside
``make signoff`` beside the base's run at 06:54, took the machine's free
memory down to 4 GB within four minutes (the base's run alone peaks at 30
to 34 GB: its own process 8.7 to 9.1 GB and up to four timing sessions of
5 to 6.5 GB). It was paused, and the kernel's out-of-memory kill then
stopped it, not the base's run, since its processes were first in line.
``make signoff`` therefore ends with ``failed: shrink:signoff``.

It was started three more times by hand under the memory pacer
(``scripts/paced_run.py``):

* 07:08: waited for 24 GB free for 15 minutes, started at 07:58, and was
  killed by the kernel at 08:06, since the pacer saw only the tools of the
  run's main thread while sign-off starts its tools from worker threads
  (fixed in commit df19b9b).
* 08:24: paused timing sessions kept their memory and the run stalled with
  nothing left to resume with; stopped by hand at 08:36 (commit 4afa332
  holds a new tool at its start instead).
* 08:36: passed lock, size, placement, structure, design, grid, frozen and
  crossings, was paused from 08:59 to 09:52 while the base's constraint
  audit ran, and was stopped with the session before its own audit ended.

Conclusion
----------

Two whole runs do not fit side by side in 47 GB beyond the last phase of
one of them, where the constraint audit holds about 20 GB for 2 hours 24
minutes. In sequence they take about 6 hours 40 minutes with the layouts,
more than one working session here. The release run of ``make signoff``
remains open (see the README's release section).
