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

# PORT BUFFERS
# An input port that is read drives a buffer. The reduced outline's setup repair, which swaps no pins, removed
# the buffers of cap_data[0] to cap_data[2] and put none back (r25), so the ECO puts one behind each such port.
proc unbuffered_inputs {} {
  set nets {}
  foreach port [all_inputs -no_clocks] {
    set net [[$::block findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set buffered 0
    foreach load $loads {
      if {[regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend nets $net
    }
  }
  return $nets
}

router_violations 11_eco.routed
set setup_ends [llength [failing_ends max]]
set hold_ends [llength [failing_ends min]]
set port_hold_ends [llength [port_ends]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set bare_inputs [llength [unbuffered_inputs]]
puts "Before the ECO: $setup_ends setup ends, $hold_ends hold ends, $port_hold_ends port ends within the margin, $limits limit violations and $bare_inputs inputs without a buffer"
if {$setup_ends + $hold_ends + $port_hold_ends + $limits + $bare_inputs == 0} {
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
repair_timing -setup -setup_margin $setup_margin_eco {*}$setup_repair_options
# Setup repair resizes cells beside the late paths. On the reduced outline that left five pins past the slew
# limit once the changed nets were routed (up to 345 ps against 320) while the estimate before routing showed
# none, so the limits are repaired again after it with a fifth of each limit kept in hand.
repair_design -slew_margin 20 -cap_margin 20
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

set index 0
foreach net [unbuffered_inputs] {
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer_$index -net_name port_net_$index
  puts "Buffer put back behind input [$net getName]"
  incr index
}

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

# CUTS OF ONE NET
# A one-pitch jog puts two cuts of one net too close together (a V5 pair 24 nm apart at the east map's
# face in r22, where the router went from the pin's track to the next one by M6). Each net with such a
# marker is routed again with the metal above the cuts kept out around the marker, so that the jog
# moves or goes; the keep-out is removed after the route.
proc one_net_cut_markers {file_name} {
  set markers {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set sources {}
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set number {\s*([-0-9.]+)\s*}
    if {![regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $line -> x0 y0 x1 y1 layer]} {
      continue
    }
    set nets [lsort -unique [lsearch -all -inline -glob $sources net:*]]
    if {$type ne "Cut Spacing" || [llength $nets] != 1 || [llength $sources] != [llength [lsearch -all -glob $sources net:*]]} {
      continue
    }
    set net [$::block findNet [string range [lindex $nets 0] 4 end]]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend markers [list $net $layer $box]
  }
  close $file
  return $markers
}
set cut_markers [one_net_cut_markers [file join $build 11_eco.drc.rpt]]
if {[llength $cut_markers] > 0} {
  set tech [[ord::get_db] getTech]
  set keepouts {}
  set rerouted {}
  foreach marker $cut_markers {
    lassign $marker net layer box
    set above [[$tech findLayer $layer] getUpperLayer]
    set grow [expr {2 * [$above getPitch]}]
    lassign $box x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block $above [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
      [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    if {[$net getName] ni $rerouted && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
    puts [format "%s cut spacing of %s at %.3f %.3f um: %s kept out, net routed again" $layer [$net getName] \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [$above getName]]
  }
  route_block 11_eco
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  set violations [router_violations 11_eco]
  set faults [wiring_faults]
  puts "After routing [llength $rerouted] nets again around their cut markers: $violations router violations, $faults faults of wiring"
  if {$faults > 0} {
    set violations [mend_routes 11_eco $mend_rounds]
  }
}

write_db [file join $build 11_eco.odb]

# REPORTS
extract_for_timing 11_eco
report_clock_arrivals 11_eco
report_corner_slacks 11_eco "after the ECO, extracted parasitics, $violations router violations"
