# TRIAL: six more of the flow's mending rounds on the ECO's result.
source [file join [file dirname [info script]] common_trial.tcl]
set violations [mend_routes 11_eco 6]
puts "TRIAL more mending: $violations router violations, [llength [away_markers [file join $build 11_eco.drc.rpt]]] away from the maps"
