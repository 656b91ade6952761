set previous_stage 10_droute
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
# The routed stage's SPEF gives the timing. Extracting here would drop the router's patches from
# every net that the ECO leaves alone.
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef [file join $build 10_droute.spef]

# VIOLATIONS
proc failing_ends {side} {
  return [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

# Sign-off times each corner in a session of its own, where a port's delays count from a register
# picked for that corner alone. Port paths there read up to 12 ps worse at FF than in this session,
# so ends fed from an input port keep a margin of their own.
proc port_ends {} {
  return [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::port_hold_margin]
}

router_violations 11_eco.routed
set setup_ends [llength [failing_ends max]]
set hold_ends [llength [failing_ends min]]
set port_hold_ends [llength [port_ends]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Before the ECO: $setup_ends setup ends, $hold_ends hold ends, $port_hold_ends port ends within the margin and $limits limit violations"
if {$setup_ends + $hold_ends + $port_hold_ends + $limits == 0} {
  puts "Nothing to repair: the routed database passes on unchanged"
  write_db [file join $build 11_eco.odb]
  exit 0
}

# SNAPSHOT
# Each net's pins with their cells' masters and places, so that wires are destroyed exactly where
# the ECO changed a pin, and each cell's master and place, so that only new or resized cells move.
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
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin_eco

# Ends that hold repair leaves get a delay cell in front of their pin, one round at a time. The pins
# are named before the first edit, which makes the timer's path objects stale.
set added 0
for {set round 1} {$round <= $hold_rounds} {incr round} {
  set pins [lsort -unique [lmap path_end [concat [failing_ends min] [port_ends]] {get_full_name [$path_end pin]}]]
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold_$round -net_name eco_hold_net_$round
    incr added
  }
}
puts "Delay cells added by hand: $added"

# LEGALIZE
# Cells that kept their master and place are locked, so the legalizer moves only what the ECO changed.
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
route_block 11_eco

# The incremental route can lay a new wire across one that it kept (an M6 short in r15) and leave it
# there, so the nets around every marker or open away from the maps are routed again.
set violations [mend_routes 11_eco $mend_rounds]

write_db [file join $build 11_eco.odb]

# REPORTS
extract_for_timing 11_eco
report_clock_arrivals 11_eco
report_corner_slacks 11_eco "after the ECO, extracted parasitics, $violations router violations"
