set previous_stage 9_groute
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
route_block 10_droute

write_db [file join $build 10_droute.odb]

# REPORTS
set violations [router_violations 10_droute]
extract_for_timing 10_droute
report_clock_arrivals 10_droute
report_corner_slacks 10_droute "clock tree propagated, extracted parasitics, $violations router violations"
report_wire_length -summary -detailed_route
