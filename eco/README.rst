ECO trials
==========

Scripts tried by hand on the reduced outline's routed database of commit
92f9c25, to remove the 14 router markers that its ECO left beside the west
end of the east map (run record r47). None of them is part of the flow, of
``make`` or of CI, and none removed the markers, so the layout does not use
them. Since commit c0128eb the reduced outline's power grid leaves out
the M5 strap pair on which those markers lay, and its layout ends without
them (run record r48). They run at commit 92f9c25 or later, as long as ``flow/11_eco.tcl``
holds the procedures that ``common_trial.tcl`` reads from it, on a copy of a
reduced outline's ``11_eco.odb``::

    mkdir -p /tmp/trial && cp build/shrink/11_eco.odb /tmp/trial/
    BUILD=/tmp/trial OUTLINE=shrink laypnr -threads 7 -no_init -no_splash -exit eco/keepout_markers.tcl

=========================  ==================================================
script                     what its trial did on 92f9c25 (run record r47)
=========================  ==================================================
``keepout_markers.tcl``    each marker's metal kept out around it while the
                           nets around it were routed again: the 14 markers
                           away from the maps became 81 after the first
                           round and 855 after the second; the third was
                           stopped
``more_mending.tcl``       six more of the flow's mending rounds: 5, 10, 11
                           and 10 markers away from the maps after the
                           first four; the sixth was stopped
``region_reroute.tcl``     the 3,620 nets through the spot routed again
                           globally with half of the capacity held back
                           there, then 6,375 nets in detail: 11,218 markers
                           away from the maps
=========================  ==================================================

These files are the trial scripts tidied for the tree: they read the ECO
stage's procedures from ``flow/11_eco.tcl`` where the trials read a copy of
its lines, and in this form only their common start was run again (it loads
the database and counts the 14 markers). Commit 8ecca63, reverted in
b27a6a1, held back more global routing capacity at the spot inside the
flow's global route stage; its layout is in the same run record.
