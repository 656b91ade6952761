set previous_stage 6_scan_stitch
source [file join [file dirname [info script]] common.tcl]

# CONSTRAINTS
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches gets its own buffer, so that no neighbour's wire meets logic directly.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
# Routability-driven placement spreads the dense units, so some weak drivers are left on long wires.
# Setup is repaired here already, ahead of the tree, against the placed wires.
estimate_parasitics -placement
with_case_lifted {repair_design}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db [file join $build 7_place.odb]
write_def [file join $build 7_place.def]

# TIMING
estimate_parasitics -placement
set report [open [file join $build 7_place.rpt] w]
puts $report "outline $outline, constraints [file tail $sdc_file], slow corner, ideal clocks, wires estimated from placement"
puts $report [format "setup WNS %.1f ps  TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold  WNS %.1f ps  TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# UTILIZATION
# As the plan counts it: standard cells, without taps, over the core less the macros.
set tap [[ord::get_db] findMaster $tap_master]
set core [$block getCoreArea]
set core_bottom [$core yMin]
set core_top [$core yMax]
set band_limits [list south $core_bottom [expr {$core_bottom + round($south_band * $dbu)}] \
                      middle [expr {$core_bottom + round($south_band * $dbu)}] [expr {$core_top - round($north_band * $dbu)}] \
                      north [expr {$core_top - round($north_band * $dbu)}] $core_top]
proc band_of {y} {
  foreach {band low high} $::band_limits {
    if {$y >= $low && $y < $high} {
      return $band
    }
  }
  return outside
}

set cell_area [dict create south 0.0 middle 0.0 north 0.0]
set tap_area [dict create south 0.0 middle 0.0 north 0.0]
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set box [$inst getBBox]
  set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$master eq $tap} {
    dict set tap_area $band [expr {[dict get $tap_area $band] + $area}]
  } else {
    dict set cell_area $band [expr {[dict get $cell_area $band] + $area}]
    incr cells
  }
}
set row_area [dict create south 0.0 middle 0.0 north 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set row_area $band [expr {[dict get $row_area $band] + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set total_cells [expr {[dict get $cell_area south] + [dict get $cell_area middle] + [dict get $cell_area north]}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "core %.3f x %.3f um, %d cells of %.1f um2, utilization %.1f%% of %.1f um2 outside the macros" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $cells $total_cells \
  [expr {100 * $total_cells / ($core_area - $macro_area)}] [expr {$core_area - $macro_area}]]

# BAND DENSITIES
# Cells by the band of their centre, over that band's rows less its taps.
foreach {band low high} $band_limits {
  set free [expr {[dict get $row_area $band] - [dict get $tap_area $band]}]
  puts $report [format "band %-6s y %7.3f to %7.3f um  cells %7.1f um2  free rows %7.1f um2  density %.1f%%" \
    $band [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [dict get $cell_area $band] $free \
    [expr {100 * [dict get $cell_area $band] / $free}]]
}
close $report
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > [file join $build 7_place.timing.rpt]
report_checks -path_delay max > [file join $build 7_place.worst.rpt]

# PICTURE
# The router draws no picture, so OpenROAD reads the DEF and saves one.
set picture [open [file join $build 7_place.image.tcl] w]
puts $picture "read_lef $platform/lef/asap7_tech_1x_201209.lef"
puts $picture "read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
puts $picture "read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
foreach macro $macros {
  puts $picture "read_lef $platform/lef/$macro.lef"
}
puts $picture "read_def [file join $build 7_place.def]"
puts $picture "save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} [file join $build 7_place.png]"
close $picture
exec env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit [file join $build 7_place.image.tcl] >@ stdout 2>@ stderr
