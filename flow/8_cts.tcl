set previous_stage 7_place
set corners {slow SS fast FF}
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]

# CONSTRAINTS
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS
# The tree is built on the registers alone. The SRAMs' clock pins leave the port nets for the build
# and are hung on the register tree afterwards, so that each SRAM is clocked with its neighbours.
set macro_clock_pins {}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $iterm $port]
    }
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 0] disconnect
}
puts "Macro clock pins taken off their port nets: [llength $macro_clock_pins]"

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer {*}$tree_options
report_cts

# Leaf nets reached from the port through buffers alone, so never behind a clock gate, and the
# place of the buffer that drives each.
proc ungated_leaves {port} {
  set leaves {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^BUF} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^S?DFF?H} $master_name]} {
        incr registers
      }
    }
    if {$registers > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  return $leaves
}

# Each SRAM gets a clock buffer of its own, fed from the net that feeds the nearest ungated leaf
# buffer and placed beside that buffer, so that the SRAM is clocked with the registers around it.
# The SRAM's clock pin (25 fF) and the wire to it then load neither a leaf nor the feeding net.
foreach port $clock_ports {
  set leaves($port) [ungated_leaves $port]
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set macro_buffers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  set macro [$iterm getInst]
  if {[dict exists $macro_buffers [$macro getName]]} {
    $iterm connect [dict get $macro_buffers [$macro getName]]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves($port) {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_place [list $x $y]
    }
  }
  if {$best eq ""} {
    puts stderr "Error: no ungated leaf of $port near [$macro getName]"
    exit 1
  }
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
  }
  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}$best_place
  $buffer setPlacementStatus PLACED
  dict set macro_buffers [$macro getName] $net
  puts [format "%s/%s on %s, fed from %s, nearest leaf %.1f um away" [$macro getName] [[$iterm getMTerm] getName] \
    [$net getName] [$feed getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# Port budgets follow the mean arrival of the tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_arrivals 8_cts.tree

# REPAIR
with_case_lifted {repair_design}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db [file join $build 8_cts.odb]

# REPORTS
estimate_parasitics -placement
report_clock_arrivals 8_cts
report_corner_slacks 8_cts "clock tree built, wires estimated from placement"
