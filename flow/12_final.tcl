set previous_stage 11_limits
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# OUTPUTS
# Database and DEF are written ahead of extraction, which drops the router's patches.
write_db [file join $build 12_final.odb]
file delete [file join $build final.odb]
file link -hard [file join $build final.odb] [file join $build 12_final.odb]
write_def [file join $build final.def]
write_verilog -remove_cells [concat $tap_master $fill_cells] [file join $build final.v]

# TIMING
set violations [router_violations 12_final]
extract_for_timing 12_final
report_clock_arrivals 12_final
report_corner_slacks 12_final "final layout, extracted parasitics"

# LAYOUT FIGURES
# Utilization as the plan counts it: standard cells without taps and fillers over the core less the macros.
set physical [concat $tap_master $fill_cells]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $physical} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]

set report [open [file join $build 12_final.rpt] a]
puts $report "router violations: $violations"
puts $report [format "cells: %d of %.1f um2, utilization %.1f%% of %.1f um2 outside the macros" \
  $cells $cell_area [expr {100 * $cell_area / $free_area}] $free_area]
close $report
report_wire_length -summary -detailed_route >> [file join $build 12_final.rpt]
report_design_area >> [file join $build 12_final.rpt]

# PICTURE
# The router draws no picture, so OpenROAD reads the DEF and saves one.
set picture [open [file join $build 12_final.image.tcl] w]
puts $picture "read_lef $platform/lef/asap7_tech_1x_201209.lef"
puts $picture "read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
puts $picture "read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
foreach macro $macros {
  puts $picture "read_lef $platform/lef/$macro.lef"
}
puts $picture "read_def [file join $build final.def]"
puts $picture "save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file join $build final.png]"
close $picture
exec env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit [file join $build 12_final.image.tcl] >@ stdout 2>@ stderr
