set previous_stage ""
source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_verilog $netlist_file
link_design dps_slice
set block [ord::get_db_block]

# MEASURED AREA
# Flops count at their scan twin's area, because the swap comes after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![regexp $sync_pattern [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Standard-cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]

# OUTLINE
# The core height solves (aspect * h + 2 * margin) * (h + 2 * margin) = goal and is rounded to whole row pairs, which
# keeps the rails of both outlines in step. The width is then the widest on the site grid that the goal allows.
set row_pair [expr {2 * $row_height}]
set margins [expr {2 * $die_margin}]
set ideal_height [expr {(-$margins * ($core_aspect + 1) + sqrt(pow($margins * ($core_aspect + 1), 2) \
  - 4 * $core_aspect * ($margins * $margins - $die_area_goal))) / (2 * $core_aspect)}]
set core_height [expr {round($ideal_height / $row_pair) * $row_pair}]
set die_height [expr {$core_height + $margins}]
set core_width [expr {floor(($die_area_goal / $die_height - $margins) / $site_width + 1e-9) * $site_width}]
set die_width [expr {$core_width + $margins}]
set aspect [expr {$core_width / $core_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "Base core %.3f x %.3f um, aspect %.3f, die %.3f x %.3f um = %.1f um2 of %.1f allowed, utilization %.1f%%" \
  $core_width $core_height $aspect $die_width $die_height [expr {$die_width * $die_height}] $die_area_goal \
  [expr {100 * $utilization}]]
lassign $core_aspect_range aspect_low aspect_high
if {$die_width * $die_height > $die_area_goal + 1e-6 || $aspect < $aspect_low || $aspect > $aspect_high} {
  puts stderr "Error: the base die exceeds the area goal of $die_area_goal um2 or its core aspect $aspect leaves $core_aspect_range"
  exit 1
}
set centre_gap [expr {$core_width - 2 * $map_length}]
set pool_corner [expr {round(($core_width - $pool_row_width) / 2 / $site_width) * $site_width}]
if {$centre_gap < $centre_gap_min || $pool_corner < 0} {
  puts stderr "Error: the core is $core_width um wide, too narrow for the centre gap ($centre_gap um) or the pool row ($pool_row_width um)"
  exit 1
}
if {$outline eq "base" && $utilization > $utilization_limit} {
  puts stderr [format "Error: utilization %.1f%% exceeds %.0f%%, which the reduced middle band cannot take" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
  exit 1
}

set shrink [expr {ceil($shrink_fraction * $die_height / $row_pair - 1e-9) * $row_pair}]
set die_bottom [expr {$outline eq "shrink" ? $shrink : 0.0}]
set middle_band [expr {$core_height - $shrink - $north_band - $south_band}]
puts [format "Outline %s: die %.3f x %.3f um from y %.3f, shrink strip %.3f um, middle band %.2f um in the reduced outline, centre gap %.3f um, pool row %.3f um from x %.3f um" \
  $outline $die_width [expr {$die_height - $die_bottom}] $die_bottom $shrink $middle_band $centre_gap $pool_row_width \
  [expr {$die_margin + $pool_corner}]]
if {$middle_band < 10.0} {
  puts stderr "Error: the middle band of the reduced outline is only $middle_band um"
  exit 1
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 $die_bottom $die_width $die_height] \
  -core_area [list $die_margin [expr {$die_bottom + $die_margin}] [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# TRACKS
foreach {layer grid} $tracks {
  lassign $grid x_pitch x_offset y_pitch y_offsets
  foreach y_offset $y_offsets {
    set pitch [expr {round($y_pitch * $dbu)}]
    set relative [expr {((round(($y_offset - $die_bottom) * $dbu) % $pitch) + $pitch) % $pitch}]
    make_tracks $layer -x_pitch $x_pitch -x_offset $x_offset -y_pitch $y_pitch -y_offset [expr {double($relative) / $dbu}]
  }
}

# MACROS
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Moves a placed macro so that its first signal pin sits on an M5 column and an M4 row,
# rounding toward the core's inside.
proc snap_macro {inst x_direction y_direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  lassign [dict get $::tracks M5] column_pitch column_offset
  lassign [dict get $::tracks M4] - - row_pitch row_offset
  set location [$inst getLocation]
  set shift {}
  foreach {centre offset pitch direction} [list \
      [expr {([$pin xMin] + [$pin xMax]) / 2}] $column_offset $column_pitch $x_direction \
      [expr {([$pin yMin] + [$pin yMax]) / 2}] $row_offset $row_pitch $y_direction] {
    set offset [expr {round($offset * $::dbu)}]
    set pitch [expr {round($pitch * $::dbu)}]
    set error [expr {(($centre - $offset) % $pitch + $pitch) % $pitch}]
    switch $direction {
      up   { lappend shift [expr {$error == 0 ? 0 : $pitch - $error}] }
      down { lappend shift [expr {-$error}] }
      none { lappend shift 0 }
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex $location 0] + [lindex $shift 0]}] [expr {[lindex $location 1] + [lindex $shift 1]}]
  $inst setPlacementStatus FIRM
}

proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

set map0 [find_macros $map_master {u_classifier[./]u_map0[./]u_mem$}]
set map1 [find_macros $map_master {u_classifier[./]u_map1[./]u_mem$}]
set tail_table [find_macros $table_master {u_queue_mgr[./]u_tail_table[./]u_mem$}]
set head_table [find_macros $table_master {u_cutter[./]u_head_table[./]u_mem$}]
foreach inst [find_macros $bank_master {u_pool[./]bank\\?\[(\d+)\\?\][./]u_bank[./]u_mem$}] {
  regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
  set bank($index) $inst
}
if {[llength $map0] != 1 || [llength $map1] != 1 || [llength $tail_table] != 1 || [llength $head_table] != 1 || [array size bank] != 16} {
  puts stderr "Error: expected 2 maps, 16 banks and 2 tables, found [llength $map0]+[llength $map1] maps, [array size bank] banks, [llength $tail_table]+[llength $head_table] tables"
  exit 1
}

# Map 0 is turned R90 and map 1 MXR90, so both pin rows face south and both read ports end at the centre gap.
set map_y [expr {$core_top - $map_depth}]
place_at $map0 $core_left $map_y R90
snap_macro $map0 up down
place_at $map1 [expr {$core_right - $map_length}] $map_y MXR90
snap_macro $map1 down down

# Pool row from west to east: four bank pairs, the table pair, four bank pairs. In each pair the
# west macro is R180 and the east one MX, so pins face the shared channel and read ports lie north.
# The tables hang from the banks' top edge and leave rows below them for the segment port registers.
set pairs {}
for {set index 0} {$index < 8} {incr index 2} {
  lappend pairs [list $bank($index) $bank([expr {$index + 1}])]
}
lappend pairs [list $tail_table $head_table]
for {set index 8} {$index < 16} {incr index 2} {
  lappend pairs [list $bank($index) $bank([expr {$index + 1}])]
}
set x [expr {$core_left + $pool_corner}]
foreach pair $pairs {
  lassign $pair west east
  set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$west getMaster] getHeight]) / $dbu}]
  set y [expr {$core_bottom + $bank_height - $height}]
  set snap [expr {$height == $bank_height ? "up" : "down"}]
  place_at $west $x $y R180
  snap_macro $west none $snap
  set x [expr {$x + $width + $channel_width}]
  place_at $east $x $y MX
  snap_macro $east none $snap
  set x [expr {$x + $width}]

  # A table whose bottom edge lies just above a row boundary would sit on that row's rail,
  # so it drops by one M4 pitch.
  set above_row [expr {([[$west getBBox] yMin] - [$core yMin]) % round($row_height * $dbu)}]
  if {$snap eq "down" && $above_row < 0.03 * $dbu} {
    set drop [expr {round([lindex [dict get $tracks M4] 2] * $dbu)}]
    foreach inst $pair {
      $inst setPlacementStatus PLACED
      $inst setLocation [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 1] - $drop}]
      $inst setPlacementStatus FIRM
    }
  }
}

# TABLE PIN COLUMNS
# The tables' M4 obstruction stops short of their pin face, so a via from an M5 column inside a pin, or just
# beyond its inner edge, puts its M4 pad on the supply stripes that end there. Each table moves toward the table
# channel by less than one M5 pitch until the first column beyond the inner edge of its pins is at least its
# clearance away, and the macros between it and its end of the row move with it, because macros in the row abut.
proc inner_gap {inst inner} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  lassign [dict get $::tracks M5] pitch offset
  set pitch [expr {round($pitch * $::dbu)}]
  set offset [expr {round($offset * $::dbu)}]
  if {$inner eq "west"} {
    set gap [expr {(([$pin xMin] - $offset) % $pitch + $pitch) % $pitch}]
  } else {
    set gap [expr {(($offset - [$pin xMax]) % $pitch + $pitch) % $pitch}]
  }
  return [list $gap $pitch [expr {$pitch - [$pin dx]}]]
}

proc shift_macros {insts dx} {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus FIRM
  }
}

set row_macros [concat {*}$pairs]
foreach table [list $tail_table $head_table] inner {west east} side {tail head} {
  set clearance [expr {round([dict get $table_column_clearance $side] * $dbu)}]
  lassign [inner_gap $table $inner] gap pitch free
  if {$gap >= $clearance && $gap <= $free} {
    continue
  }
  set shift [expr {(($clearance - $gap) % $pitch + $pitch) % $pitch}]
  set index [lsearch $row_macros $table]
  if {$inner eq "west"} {
    shift_macros [lrange $row_macros 0 $index] $shift
  } else {
    shift_macros [lrange $row_macros $index end] [expr {-$shift}]
  }
  puts [format "%s moved %d nm toward the table channel, %d nm from its pins to the inner M5 column" \
    [$table getName] $shift [lindex [inner_gap $table $inner] 0]]
}

# HALOS
# Halos lie on pin faces only, stored on the instance and cut out of the rows.
set map_halo_dbu [expr {round($map_halo * $dbu)}]
set channel_halo_dbu [expr {round($channel_halo * $dbu)}]
foreach inst [concat $map0 $map1] {
  odb::dbBox_create $inst 0 $map_halo_dbu 0 0
}
foreach pair $pairs {
  lassign $pair west east
  odb::dbBox_create $west 0 0 $channel_halo_dbu 0
  odb::dbBox_create $east $channel_halo_dbu 0 0 0
}

proc halo_box {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# BANDS
# A macro or its halo outside its band would eat the rows that the band's logic was sized for.
set middle_bottom [expr {round(($core_bottom + $south_band) * $dbu)}]
set middle_top [expr {round(($core_top - $north_band) * $dbu)}]
set band_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [halo_box $inst] left bottom right top
  if {[[$inst getMaster] getName] eq $map_master} {
    set band north
    set inside [expr {$bottom >= $middle_top && $top <= [$core yMax]}]
  } else {
    set band south
    set inside [expr {$bottom >= [$core yMin] && $top <= $middle_bottom}]
  }
  if {!$inside || $left < [$core xMin] || $right > [$core xMax]} {
    puts stderr [format "Error: %s with its halo (%.3f %.3f %.3f %.3f um) lies outside the %s band or the core" \
      [$inst getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] $band]
    incr band_faults
  }
}
if {$band_faults > 0} {
  exit 1
}

# ROWS
# Rows are cut under the macros and then out of each halo, since the row cutter takes one
# halo for all faces.
cut_rows -halo_width_x 0 -halo_width_y 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [halo_box $inst] left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set site_count_left [expr {($left - [$box xMin]) / $spacing}]
    set right_start [expr {[$box xMin] + int(ceil(double($right - [$box xMin]) / $spacing)) * $spacing}]
    set site_count_right [expr {([$box xMax] - $right_start) / $spacing}]
    odb::dbRow_destroy $row
    if {$site_count_left > 0} {
      odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $site_count_left $spacing
    }
    if {$site_count_right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start [$box yMin] $orient HORIZONTAL $site_count_right $spacing
    }
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

# Short rows beside macros can come out of the tapper without a tap, so each one gets its own.
set tap [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach x [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {!$has_tap} {
    set inst [odb::dbInst_create $block $tap TAP_[$row getName]]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIXED
    incr added_taps
  }
}
puts "Taps added by hand in short rows: $added_taps"

# PINS
# Every pin sits on a track of its layer, and pins of one edge are centred on their stretch.
# North, east and west places depend only on the base outline and the strip, so both outlines
# get the same ones.
proc place_edge_pins {patterns edge layer low high step blocked} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $ports} {
        lappend ports $name
      }
    }
  }
  set layer_tracks [dict get $::tracks $layer]
  if {$edge in {north south}} {
    lassign $layer_tracks pitch offset
  } else {
    lassign $layer_tracks - - pitch offset
  }
  set slots {}
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  for {set track $first} {$offset + $track * $pitch <= $high} {incr track $step} {
    set place [expr {$offset + $track * $pitch}]
    set free 1
    foreach span $blocked {
      if {$place >= [lindex $span 0] && $place <= [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend slots $place
    }
  }
  set spare [expr {[llength $slots] - [llength $ports]}]
  if {$spare < 0} {
    puts stderr "Error: [llength $ports] $edge pins but only [llength $slots] places between $low and $high"
    exit 1
  }
  set slots [lrange $slots [expr {$spare / 2}] end]
  set die [$::block getDieArea]
  set length 0.192
  foreach port $ports place $slots {
    if {$port eq ""} {
      break
    }
    switch $edge {
      north { set location [list $place [expr {double([$die yMax]) / $::dbu - $length / 2}]] }
      south { set location [list $place [expr {double([$die yMin]) / $::dbu + $length / 2}]] }
      east  { set location [list [expr {double([$die xMax]) / $::dbu - $length / 2}] $place] }
      west  { set location [list [expr {double([$die xMin]) / $::dbu + $length / 2}] $place] }
    }
    set size [expr {$edge in {north south} ? [list 0.024 $length] : [list $length 0.024]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  }
  return [llength $ports]
}

# M5 straps of the grid keep their columns free of pins.
lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
set strap_spans {}
for {set x [expr {$core_left + $strap_offset}]} {$x < $core_right} {set x [expr {$x + $strap_pitch}]} {
  lappend strap_spans [list [expr {$x - 0.1}] [expr {$x + 2 * $strap_width + $strap_spacing + 0.1}]]
}

set gap_left [expr {double([[$map0 getBBox] xMax]) / $dbu}]
set gap_right [expr {double([[$map1 getBBox] xMin]) / $dbu}]
set placed [place_edge_pins $pins_north north $pin_layer_vertical $gap_left $gap_right $pin_tracks_vertical $strap_spans]
set placed [expr {$placed + [place_edge_pins $pins_south south $pin_layer_vertical $core_left $core_right $pin_tracks_vertical $strap_spans]}]

# East and west pins stay beside the middle band of the reduced outline, above the strip that it gives up.
set side_low [expr {$shrink + $die_margin + $south_band + $row_height}]
set side_high [expr {$core_top - $north_band - $row_height}]
set placed [expr {$placed + [place_edge_pins $pins_east east $pin_layer_horizontal $side_low $side_high $pin_tracks_horizontal {}]}]
set placed [expr {$placed + [place_edge_pins $pins_west west $pin_layer_horizontal $side_low $side_high $pin_tracks_horizontal {}]}]
set port_count [llength [$block getBTerms]]
if {$placed != $port_count} {
  puts stderr "Error: $placed of $port_count ports placed; the edge patterns miss or repeat some"
  exit 1
}

write_db [file join $build 2_floorplan.odb]
