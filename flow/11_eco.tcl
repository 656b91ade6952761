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

# M1 WIRES ACROSS A PIN
# The router may drop from M2 to M1 for a short jog and lay that M1 wire across a pin of its own net. Where
# the wire crosses a pin's arm across its width, the M1 around the cell's V0 under the arm is no longer as
# wide as the arm, which the kit's V0 rules forbid (V0.M1.AUX.3 in u_filler._30801_, run r38). The cells'
# abstracts show no V0, so every such crossing counts: an M1 wire of a net that overlaps an M1 pin shape
# of that net and reaches past the shape across its shorter side. The sides of the wire that stick out of
# the pin are kept out on M1 and the net is routed again, round by round, with the keep-outs of earlier
# rounds kept, until no wire crosses or the rounds run out; the keep-outs are removed after the route.
proc pin_rects {net layer} {
  set rects {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $box
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $rects
}

# Each crossing as {net pin keep-out boxes}, the boxes being the parts of the wire outside the pin's width.
proc m1_pin_crossings {} {
  set m1 [[[ord::get_db] getTech] findLayer M1]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set crossings {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    $shape_iterator begin [$net getWire]
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $m1} {
        continue
      }
      if {[llength $pins] == 0} {
        set pins [pin_rects $net $m1]
      }
      set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1 pin_name
        if {$x1 <= $px0 || $x0 >= $px1 || $y1 <= $py0 || $y0 >= $py1} {
          continue
        }
        set boxes {}
        if {$px1 - $px0 >= $py1 - $py0} {
          if {$y0 < $py0} { lappend boxes [list $x0 $y0 $x1 $py0] }
          if {$y1 > $py1} { lappend boxes [list $x0 $py1 $x1 $y1] }
        }
        if {$py1 - $py0 >= $px1 - $px0} {
          if {$x0 < $px0} { lappend boxes [list $x0 $y0 $px0 $y1] }
          if {$x1 > $px1} { lappend boxes [list $px1 $y0 $x1 $y1] }
        }
        if {[llength $boxes] > 0} {
          lappend crossings [list $net $pin_name $boxes]
        }
      }
    }
  }
  return $crossings
}

# A route of a few nets on the routed block leaves thousands of M1 markers on nets that it never touched,
# as in the mending rounds, so nets around the crossings are routed again with them until 3% of the nets are.
proc nets_around {boxes} {
  set signal_nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend signal_nets $net
    }
  }
  set least [expr {int(0.03 * [llength $signal_nets])}]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  for {set reach 5.0} {1} {set reach [expr {2 * $reach}]} {
    set grow [expr {round($reach * $::dbu)}]
    set reached [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
    }]
    set nets {}
    foreach net $signal_nets {
      $shape_iterator begin [$net getWire]
      while {[$shape_iterator next $shape]} {
        if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $reached]} {
          lappend nets $net
          break
        }
      }
    }
    if {[llength $nets] >= $least || $reach > 400} {
      return $nets
    }
  }
}

proc clear_m1_pin_crossings {stage rounds} {
  set m1 [[[ord::get_db] getTech] findLayer M1]
  set keepouts {}
  set crossings [m1_pin_crossings]
  for {set round 1} {$round <= $rounds && [llength $crossings] > 0} {incr round} {
    set crossed {}
    foreach crossing $crossings {
      lassign $crossing net pin_name boxes
      foreach box $boxes {
        lappend keepouts [odb::dbObstruction_create $::block $m1 {*}$box]
        lappend crossed $box
      }
      lassign [lindex $boxes 0] x0 y0
      puts [format "Round %d: M1 wire of %s across pin %s at %.3f %.3f um kept out" $round \
        [$net getName] $pin_name [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}]]
    }
    set nets [nets_around $crossed]
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Round $round: [llength $nets] nets around [llength $crossings] crossings routed again"
    route_block $stage
    set crossings [m1_pin_crossings]
  }
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  return [llength $crossings]
}

router_violations 11_eco.routed
set setup_ends [llength [failing_ends max]]
set hold_ends [llength [failing_ends min]]
set port_hold_ends [llength [port_ends]]
set limits [with_case_lifted {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]
set bare_inputs [llength [unbuffered_inputs]]
puts "Before the ECO: $setup_ends setup ends, $hold_ends hold ends, $port_hold_ends port ends within the margin, $limits limit violations and $bare_inputs inputs without a buffer"
if {$setup_ends + $hold_ends + $port_hold_ends + $limits + $bare_inputs == 0} {
  puts "Nothing to repair: the routed database passes on to the M1 crossings unchanged"
  set repair 0
} else {
  set repair 1
}

# The repair runs only where something fails.
if {$repair} {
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
  with_case_lifted {repair_design}
  repair_timing -setup -setup_margin $setup_margin_eco {*}$setup_repair_options
  # Setup repair resizes cells beside the late paths. On the reduced outline that left five pins past the slew
  # limit once the changed nets were routed (up to 345 ps against 320) while the estimate before routing showed
  # none, so the limits are repaired again after it with a fifth of each limit kept in hand.
  with_case_lifted {repair_design -slew_margin 20 -cap_margin 20}
  repair_timing -hold -hold_margin $hold_margin_eco
  # Hold repair can put a delay cell in front of a load that it cannot drive within the limits (hold28453 on the
  # reduced outline, 495 ps and 26.5 fF, run r42), so the limits are repaired once more, and the hold ends that
  # this leaves get their delay cells below.
  with_case_lifted {repair_design -slew_margin 20 -cap_margin 20}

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
}

# M1 CROSSINGS
# The mending after each pass can lay a new crossing, so the passes repeat until none is left.
set crossing_rounds 4
for {set pass 1} {$pass <= 3} {incr pass} {
  set crossings_left [clear_m1_pin_crossings 11_eco $crossing_rounds]
  set violations [mend_routes 11_eco $mend_rounds]
  set crossings_left [llength [m1_pin_crossings]]
  puts "Pass $pass: M1 wires across a pin left: $crossings_left; $violations router violations, [wiring_faults] faults of wiring"
  if {$crossings_left == 0} {
    break
  }
}
set report [open [file join $build 11_eco.crossings.rpt] w]
puts $report "M1 wires across a pin of their net: $crossings_left"
close $report

write_db [file join $build 11_eco.odb]

# REPORTS
extract_for_timing 11_eco
report_clock_arrivals 11_eco
report_corner_slacks 11_eco "after the ECO, extracted parasitics, $violations router violations"
