# EXTRACTION
# Parasitics reach the timer through a SPEF file, which the next stage reads again. Extraction drops
# the router's patches from the session, so a stage writes its database before it extracts.
proc extract_for_timing {stage} {
  set spef [file join $::build $stage.spef]
  extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules] {*}$::extract_options
  write_spef $spef
  read_spef $spef
}

# SLACK BY CORNER
proc report_corner_slacks {stage note} {
  set report [open [file join $::build $stage.rpt] w]
  puts $report "outline $::outline, constraints [file tail $::sdc_file], $note"
  foreach corner [dict keys $::corners] {
    set setup_paths [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold_paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    puts $report [format "%-4s setup WNS %7.1f ps  TNS %9.1f ps  %5d failing ends   hold WNS %7.1f ps  TNS %9.1f ps  %5d failing ends" \
      $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [llength $setup_paths] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] [llength $hold_paths]]
  }
  # Neither the libraries nor the constraints limit fanout.
  # Counted with case analysis lifted, as sign-off times the constant test nets too.
  with_case_lifted {
    puts $report "limit violations: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -format end > [file join $::build $stage.setup.rpt]
  report_checks -path_delay max -fields {slew capacitance fanout} >> [file join $::build $stage.setup.rpt]
  report_checks -path_delay min -group_path_count 5 -format end > [file join $::build $stage.hold.rpt]
  foreach corner [dict keys $::corners] {
    report_checks -path_delay min -corner $corner >> [file join $::build $stage.hold.rpt]
  }
  with_case_lifted {
    report_check_types -max_slew -max_capacitance -violators > [file join $::build $stage.limits.rpt]
  }
  puts [read [set file [open [file join $::build $stage.rpt]]]][close $file]
}

# CLOCK ARRIVALS
# Arrival at a register is taken midway between its early and late latency, at each corner.
# Port registers are those that capture from an input or launch to an output on a timed path.
proc port_register_names {} {
  set names [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {rst_n hresetn}} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [lindex [[$path_end path] pins] 0]
    if {![$start is_top_level_port]} {
      dict set names [get_full_name [$start instance]] 1
    }
  }
  return $names
}

proc clock_arrivals {clock corner pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [get_full_name [$pin instance]] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc report_clock_arrivals {stage} {
  set report [open [file join $::build $stage.clocks.rpt] w]
  set port_registers [port_register_names]
  foreach clock $::clock_ports {
    set pins {}
    set macro_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst ref_name] in $::macros} {
        lappend macro_pins $pin
      } elseif {![string match ICG* [get_property $inst ref_name]]} {
        lappend pins $pin
      }
    }
    foreach corner [dict keys $::corners] {
      set arrivals [clock_arrivals $clock $corner $pins]
      set macro_arrivals [dict values [clock_arrivals $clock $corner $macro_pins]]
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst 0.0
      set worst_name ""
      set port_count 0
      dict for {name arrival} $arrivals {
        if {[dict exists $port_registers $name]} {
          incr port_count
          if {abs($arrival - $mean) > abs($worst)} {
            set worst [expr {$arrival - $mean}]
            set worst_name $name
          }
        }
      }
      set outside [expr {abs($worst) > $::port_register_window ? "  OUTSIDE THE WINDOW" : ""}]
      puts $report [format "%-4s %-4s %6d registers  arrival %6.1f to %6.1f ps, mean %6.1f ps   %4d port registers, farthest %+6.1f ps from the mean (%s)%s" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
        $port_count $worst $worst_name $outside]
      if {[llength $macro_arrivals] > 0} {
        puts $report [format "%-4s %-4s %6d SRAMs      arrival %6.1f to %6.1f ps" $clock $corner [llength $macro_arrivals] \
          [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
      }
    }
  }
  close $report
  foreach corner [dict keys $::corners] {
    report_clock_skew -corner $corner >> [file join $::build $stage.clocks.rpt]
  }
  puts [read [set file [open [file join $::build $stage.clocks.rpt]]]][close $file]
}

# ROUTER VIOLATIONS
# The router's checker, run afresh over the whole die; its markers go to $build/STAGE.drc.rpt.
proc router_violations {stage} {
  set file_name [file join $::build $stage.drc.rpt]
  drt::check_drc -output_file $file_name
  set count 0
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# DETAILED ROUTE
proc route_block {stage args} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -via_in_pin_bottom_layer $::via_in_pin_layer -via_in_pin_top_layer $::via_in_pin_layer \
    -output_drc [file join $::build $stage.route.drc.rpt] -verbose 1 {*}$args
}

# MENDING
# Boxes of the router's markers on signal nets, less those on M4 at a pin of a map: the maps' pins
# have no legal access (design review row L1), so those markers stay whatever is routed. Opens come
# from the router's own report of the route, since its checker counts them without a place.
proc map_pin_boxes {margin} {
  set boxes {}
  set grow [expr {round($margin * $::dbu)}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::map_master} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set box [odb::Rect]
          $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $box
          lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                              [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
      }
    }
  }
  return $boxes
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 <= $ox1 && $x1 >= $ox0 && $y0 <= $oy1 && $y1 >= $oy0} {
      return 1
    }
  }
  return 0
}

proc marker_boxes {file_name types} {
  set map_pins [map_pin_boxes 0.2]
  set boxes {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set signal 0
      continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          set net [$::block findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial]} {
            set signal 1
          }
        }
      }
      continue
    }
    set number {\s*([-0-9.]+)\s*}
    if {![regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $line -> x0 y0 x1 y1 layer]} {
      continue
    }
    if {!$signal || ($types ne "" && $type ni $types)} {
      continue
    }
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    if {$layer eq "M4" && [overlaps $box $map_pins]} {
      continue
    }
    lappend boxes $box
  }
  close $file
  return $boxes
}

# Every signal net with wire within reach of a marker or an open loses its wires and is routed again.
# A route of fewer than about 2% of the nets on a routed block leaves some 5,000 M1 markers on pins
# of nets that it never touched (0.5% did, 2.3% and 3.4% did not), so the reach grows from 5 um until
# 3% of the nets are taken.
proc mend_routes {stage rounds} {
  set violations [router_violations $stage]
  set signal_nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      lappend signal_nets $net
    }
  }
  set least [expr {int(0.03 * [llength $signal_nets])}]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  for {set round 1} {$round <= $rounds} {incr round} {
    set boxes [concat [marker_boxes [file join $::build $stage.drc.rpt] {}] \
                      [marker_boxes [file join $::build $stage.route.drc.rpt] {Open}]]
    set faults [wiring_faults]
    if {[llength $boxes] == 0} {
      if {$faults > 0} {
        puts "Mending of $stage stops: $faults faults of wiring that the route's report does not place"
      }
      break
    }
    for {set reach 5.0} {1} {set reach [expr {2 * $reach}]} {
      set grow [expr {round($reach * $::dbu)}]
      set reached {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend reached [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
      }
      set nets {}
      foreach net $signal_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          continue
        }
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
          if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $reached]} {
            lappend nets $net
            break
          }
        }
      }
      if {[llength $nets] >= $least || $reach > 400} {
        break
      }
    }
    puts "Mending round $round of $stage: $violations router violations, [llength $boxes] places away from the maps, $faults faults of wiring; [llength $nets] nets within $reach um routed again"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    route_block $stage
    set violations [router_violations $stage]
  }
  return $violations
}
