r29: the reduced outline's layout of cd7a62f, every check but the audit
=======================================================================

Commit 6fa5d4b rebuilt synthesis and both layouts from an empty ``build/``:
the base's final DEF equals that of r24, r25 and r27, and the reduced
outline's equals that of commit cd7a62f (with the three port buffers put
back). Sign-off then ran on the reduced outline alone on the machine::

    signoff run signoff/dps_slice_shrink.toml -j 7 --out build/so_shrink_rest \
      --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,levels,goals,faults

That is every check but the constraint audit (clocks, sdc, constrained,
exceptions) and record. The audit alone takes about 2 hours 25 minutes and
did not fit in the time left in the session; a run of it started beside the
other was stopped after a minute for that reason. With ``--only`` the run is
no sign-off and gives SIGNOFF PARTIAL.

Result
------

The run took 66 minutes and ended::

    SIGNOFF PARTIAL dps_slice_shrink (not signed off): 24 passed; open: routing; not applicable: antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

Every check that ran passed but routing, which failed only on the maps'
pin-face markers on M4, the row of the pending list (design review row L1):
Short 368, Metal_Spacing 151, Corner_Spacing 36, Lef58EolKeepOut 2, as on
the base. Electrical passed 13 of 13 with the port buffers put back. Check
times: bench 908 s, lvs 1,630 s, electrical 2,401 s, slack 2,418 s, ir
3,262 s, routing 3,514 s, drc 3,752 s, mutants 3,948 s.

=======================  ===========  ===========  ===========
worst slack (ps)         SS           FF           TT
=======================  ===========  ===========  ===========
func, setup              +23.4        +262.2       +194.9
func, hold               +22.9        +7.2         +12.7
scan_shift, setup        +6,420.9     +6,651.1     +6,567.9
scan_shift, hold         +22.9        +7.2         +12.7
=======================  ===========  ===========  ===========

IR drop 1.52% on ``VDD`` and 1.23% on ``VSS`` (limit 3%). Power 105.82 mW.
Figures: cell area 14,746 um2, die 43,659 um2, core 43,086 um2, wire length
1.0366e6 um, synthesized cells 77,544.

Mutants, with the bench of commit 319c53d (the ``load_wait`` test of r28):
30 of 30 caught in the draw of all modules (one more proved equivalent),
and 17 of 20 in the control draw, whose survivors 92, 103 and 109 are the
ones ``make mutant-proofs`` proves to change no output. Mutant 3 no longer
survives.

Not run: the constraint audit and record, so the reduced outline still has
no whole run of its current layout and no row in ``runs/signoff.csv``.
