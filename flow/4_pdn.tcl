set previous_stage 3_scan_swap
source [file join [file dirname [info script]] common.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the kit's LEF, and the drop analysis stops without one.
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# Turned R90, the maps' M4 supply stripes run north-south beside the M5 straps, so the M6
# straps reach them through via stacks.
define_pdn_grid -name maps -macro -cells $map_master -voltage_domains CORE
add_pdn_connect -grid maps -layers {M4 M6}

# The banks and tables draw most of the block's current through their M4 stripes, so M5 straps
# lie over them five times as dense as in the core grid.
define_pdn_grid -name pool -macro -cells [list $bank_master $table_master] -voltage_domains CORE
lassign $strap_m5_macro width spacing pitch offset
add_pdn_stripe -grid pool -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid pool -layers {M4 M5}
add_pdn_connect -grid pool -layers {M5 M6}

pdngen

# RAIL ENDS AT MACRO CORNERS
# Rows start on the site grid, so a rail can end 24 nm short of the corner of a macro that sits off
# it, where the M2 line end keeps 31 nm clear ahead and 12.5 nm aside (LEF58_EOLKEEPOUT, corner only).
# Such rail ends are cut back to 32 nm.
set keepout [expr {round(0.032 * $dbu)}]
set rail_layer [[[ord::get_db] getTech] findLayer M2]
set cut_ends 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $rail_layer} {
          continue
        }
        set near_corner [expr {
          ([$box yMin] < [$macro yMin] + $keepout && [$box yMax] > [$macro yMin] - $keepout) ||
          ([$box yMin] < [$macro yMax] + $keepout && [$box yMax] > [$macro yMax] - $keepout)}]
        if {!$near_corner} {
          continue
        }
        set x_min [$box xMin]
        set x_max [$box xMax]
        if {$x_min >= [$macro xMax] && $x_min < [$macro xMax] + $keepout} {
          set x_min [expr {[$macro xMax] + $keepout}]
        }
        if {$x_max <= [$macro xMin] && $x_max > [$macro xMin] - $keepout} {
          set x_max [expr {[$macro xMin] - $keepout}]
        }
        if {$x_min != [$box xMin] || $x_max != [$box xMax]} {
          set y_min [$box yMin]
          set y_max [$box yMax]
          set shape [$box getWireShapeType]
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $rail_layer $x_min $y_min $x_max $y_max $shape
          incr cut_ends
        }
      }
    }
  }
}
puts "Rail ends cut back at macro corners: $cut_ends"

# STRAPS AT THE MOUTH OF THE CENTRE GAP
# In the reduced outline the horizontal wires from the cutter and the north end of the centre gap to the east peak
# just east of the east map's west end, where the map leaves only M6 above its rows. The M5 strap pair there, with
# a via stack to the rails on every row, held the router's last shorts and spacing markers (run r47). The reduced
# outline leaves out the M5 straps and their vias in the middle band within this reach of the map's end.
set mouth_strap_reach 3.0            ;# um
if {$outline eq "shrink"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $map_master && [regexp {u_map1[./]u_mem$} [$inst getName]]} {
      set map_box [$inst getBBox]
    }
  }
  set reach_left [$map_box xMin]
  set reach_right [expr {$reach_left + round($mouth_strap_reach * $dbu)}]
  set band_bottom [expr {[[$block getCoreArea] yMin] + round($south_band * $dbu)}]
  set left_out 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $reach_left && [$box xMax] <= $reach_right && [$box yMin] >= $band_bottom
            && [$box yMax] <= [$map_box yMin]} {
          odb::dbSBox_destroy $box
          incr left_out
        }
      }
    }
  }
  puts "Strap shapes and vias left out at the mouth of the centre gap: $left_out"
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db [file join $build 4_pdn.odb]
