set previous_stage 5_gplace
source [file join [file dirname [info script]] common.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# SCAN FLOPS BY CLOCK
set flops [dict create clk {} hclk {}]
set faults {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $sync_pattern [$inst getName]]} {
    lappend faults "[$inst getName] is a synchronizer stage"
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    lappend faults "[$inst getName] is clocked from '$root'"
    continue
  }
  lassign [centre $inst] x y
  dict lappend flops $root [list $x $y $inst]
}
if {[llength $faults] > 0} {
  puts stderr "Error: [llength $faults] scan flops cannot go on a chain, such as [lrange $faults 0 3]"
  exit 1
}

# CHAIN ORDER
# Each clk chain takes one slice of the core from west to east, and runs through it in a snake
# of horizontal passes, so that neighbours on a chain are neighbours on the die.
proc snake {items band_height} {
  set bottom [lindex [lsort -integer -index 1 $items] 0 1]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {($y - $bottom) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set band_height [expr {round($scan_row_band * $dbu)}]
set clk_chains [llength [lsearch -all $scan_chain_clocks clk]]
set clk_flops [lsort -integer -index 0 [dict get $flops clk]]
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [snake [lrange $clk_flops $first $last] $band_height]
}
lappend chains [snake [dict get $flops hclk] $band_height]

# STITCH
# Each scan flop gives only QN, so every stage inverts what it shifts on.
set order [open [file join $build scan_chains.txt] w]
puts $order "chain clock position instance"
set lengths {}
foreach items $chains clock $scan_chain_clocks chain [lsearch -all $scan_chain_clocks *] {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach item $items {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    puts $order "$chain $clock $position [$inst getName]"
    incr position
  }
  lappend lengths $position

  # The port's old driver (a tie or its buffer) gives way to a buffer fed by the chain's last stage.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [driver_of $out_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$pin xMax] + 2 * $dbu}] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
close $order
puts "Scan chains: lengths $lengths"

# SCAN ENABLE TREE
# Loads are split by location into groups of at most scan_buffer_fanout, each group gets a
# buffer at its centre, and the buffers are grouped again until the port can drive them.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

# Buffers that placement put on scan_en come out first, so the tree is built from the real loads.
# Scan flops that sit behind an inverter pair of that placement are taken over as well.
set scan_enable [port_net scan_en]
set pending [list $scan_enable]
set loads {}
set taken [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      continue
    }
    lassign [centre $inst] x y
    lappend loads [list $x $y $iterm]
    dict set taken $iterm 1
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SE]
    if {![dict exists $taken $iterm]} {
      lassign [centre $inst] x y
      lappend loads [list $x $y $iterm]
    }
  }
}

set level 0
set buffers 0
while {[llength $loads] > $scan_buffer_fanout} {
  set next {}
  set group_index 0
  foreach group [split_by_location $loads $scan_buffer_fanout] {
    set name "scan_enable_buffer_${level}_$group_index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] $name]
    set net [odb::dbNet_create $block "scan_enable_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next [list $x $y $input]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}

# Buffers and inverters left driving nothing go.
set removed 0
while 1 {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr swept
  }
  if {$swept == 0} {
    break
  }
  incr removed $swept
}
puts "Scan enable tree: $buffers buffers in $level levels, $removed idle buffers and inverters removed"

write_db [file join $build 6_scan_stitch.odb]
write_def [file join $build 6_scan_stitch.def]
