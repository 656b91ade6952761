set previous_stage 11_eco
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
# The ECO's SPEF gives the timing, because extracting here would drop the router's patches.
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef [file join $build 11_eco.spef]

# ECO PROCEDURES
# The M1 crossing procedures are read from the ECO stage, so that both stages clear crossings alike.
set eco_text [read [set eco_file [open [file join $root flow 11_eco.tcl]]]][close $eco_file]
set procs_start [string first "proc pin_rects " $eco_text]
set procs_last [string first "proc clear_m1_pin_crossings " $eco_text]
set procs_end [string first "\n\}\n" $eco_text $procs_last]
if {$procs_start < 0 || $procs_last < $procs_start || $procs_end < $procs_last} {
  error "flow/11_eco.tcl no longer holds pin_rects to clear_m1_pin_crossings"
}
eval [string range $eco_text $procs_start [expr {$procs_end + 2}]]

# LIMITS ON THE ROUTED WIRES
# A net that the ECO's route takes round a crowded spot can end several times longer than the estimate its
# repair used (200 um between pins 42 um apart on the reduced outline, 372 ps against 320 ps), so the limits
# are checked again on the extracted wires and repaired where they fail.
set limits [with_case_lifted {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]
puts "Limit violations on the ECO's wires: $limits"
if {$limits == 0} {
  puts "Nothing to repair: the ECO's database passes on unchanged"
  set violations [router_violations 11_limits]
} else {
  with_case_lifted {report_check_types -max_slew -max_capacitance -violators}

  # SNAPSHOT
  proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set entries {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      }
      dict set pins [$net getName] [lsort $entries]
    }
    return $pins
  }
  set pins_before [net_pins]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # REPAIR
  global_route -start_incremental
  with_case_lifted {repair_design}

  # LEGALIZE
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # WIRES
  set destroyed 0
  dict for {name entries} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entries} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "Wires destroyed on changed nets: $destroyed"
  global_route -end_incremental

  # DETAILED ROUTE
  route_block 11_limits
  set violations [mend_routes 11_limits $mend_rounds]

  # M1 CROSSINGS
  # As in the ECO, the mending after each pass can lay a new crossing, so the passes repeat until none is left.
  for {set pass 1} {$pass <= 3} {incr pass} {
    clear_m1_pin_crossings 11_limits 4
    set violations [mend_routes 11_limits $mend_rounds]
    set crossings_left [llength [m1_pin_crossings]]
    puts "Pass $pass: M1 wires across a pin left: $crossings_left; $violations router violations, [wiring_faults] faults of wiring"
    if {$crossings_left == 0} {
      break
    }
  }
}
set report [open [file join $build 11_limits.crossings.rpt] w]
puts $report "M1 wires across a pin of their net: [llength [m1_pin_crossings]]"
close $report

write_db [file join $build 11_limits.odb]

# REPORTS
extract_for_timing 11_limits
report_clock_arrivals 11_limits
report_corner_slacks 11_limits "after the limit repair, extracted parasitics, $violations router violations"
