set previous_stage 9_groute
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# PIN FACES BETWEEN M5 TRACKS
# Where no M5 track crosses a macro's M4 pins, as at the tail table and bank 7, every pin of the face
# took its via on the one track just outside it, and nets left it by one-pitch jogs that put two of
# their own V4 or V5 cuts 24 nm apart. That track is blocked along the face, so the pins are reached
# along M4 and their vias spread over the tracks beyond, as at the head table.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_half [expr {[$m5 getWidth] / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $map_master} {
    continue
  }
  set transform [$inst getTransform]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m4} {
          set box [odb::Rect]
          $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $box
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [lindex $pins 0] pin_left - pin_right -
  set crossing [lsearch -inline -integer -bisect $m5_tracks [expr {$pin_right + $m5_half - 1}]]
  # At a table, a track that overlaps the pins by less than half its width counts as outside the
  # face: at the head table of the outline at 4:1 one overlapped them by 5 nm, and its vias left cut
  # spacing markers all along the face. At the banks such tracks carry the grid's M5 straps.
  set least_overlap [expr {[[$inst getMaster] getName] eq $table_master ? $m5_half : 1}]
  if {$crossing ne "" && min($crossing + $m5_half, $pin_right) - max($crossing - $m5_half, $pin_left) >= $least_overlap} {
    continue
  }
  set macro [$inst getBBox]
  set centre [expr {($pin_left + $pin_right) / 2}]
  set below [lsearch -integer -bisect $m5_tracks $centre]
  if {$pin_right >= [$macro xMax]} {
    set track [lindex $m5_tracks [expr {$below + 1}]]
  } else {
    set track [lindex $m5_tracks $below]
  }
  set bottom [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set top [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set margin [expr {2 * [$m5 getPitch]}]
  odb::dbObstruction_create $block $m5 [expr {$track - $m5_half}] [expr {$bottom - $margin}] \
    [expr {$track + $m5_half}] [expr {$top + $margin}]
  puts [format "M5 track at %.3f um blocked beside the pins of %s" [expr {double($track) / $dbu}] [$inst getName]]
}

# SLIVERS ABOVE THE POOL ROW
# A bank is 42 um high, no whole number of rows, so the first row above the pool row starts 0.108 um
# above the banks' top edge. The router laid M1 and M3 wires into that sliver and left them within
# spacing of the banks' obstruction (banks 11 and 12 of the base outline, which four mending rounds
# moved but did not clear). M1 to M3 are blocked in the sliver of every macro that ends below a row,
# so no wire or via lands between a macro and its first row. The blockage stops 36 nm short of the
# row, clear of the rail and of the grid's 34 nm M3 pads on it, which the router marks as shorts.
set rail_clearance [expr {round(0.036 * $dbu)}]
set row_bottoms {}
foreach row [$block getRows] {
  lappend row_bottoms [[$row getBBox] yMin]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set next_row ""
  foreach y $row_bottoms {
    if {$y >= [$macro yMax]} {
      set next_row $y
      break
    }
  }
  if {$next_row eq ""} {
    continue
  }
  set gap [expr {$next_row - [$macro yMax]}]
  if {$gap <= 2 * $rail_clearance || $gap >= $row_height_dbu} {
    continue
  }
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$macro xMin] [$macro yMax] \
      [$macro xMax] [expr {$next_row - $rail_clearance}]
  }
  puts [format "M1 to M3 blocked in the %.3f um above %s" [expr {double($gap) / $dbu}] [$inst getName]]
}

# DETAILED ROUTE
route_block 10_droute
set violations [mend_routes 10_droute $mend_rounds]

write_db [file join $build 10_droute.odb]

# REPORTS
extract_for_timing 10_droute
report_clock_arrivals 10_droute
report_corner_slacks 10_droute "clock tree propagated, extracted parasitics, $violations router violations"
report_wire_length -summary -detailed_route
