set previous_stage 8_cts
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error where overflow remains. Gcell edges that
# only reach into the held-back share are listed in the congestion report.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [file join $build 9_groute.congestion.rpt] -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules, so there is nothing to check or repair.

# REPAIR ON ROUTES
estimate_parasitics -global_routing
report_corner_slacks 9_groute.before_repair "clock tree propagated, wires estimated from global routes, before repair"
global_route -start_incremental
with_case_lifted {repair_design}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin_routed
detailed_placement
check_placement
global_route -end_incremental

write_db [file join $build 9_groute.odb]

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals 9_groute
report_corner_slacks 9_groute "clock tree propagated, wires estimated from global routes"
report_wire_length -summary -global_route
