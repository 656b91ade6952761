# TRIAL: the nets through a box around the markers, 4 um wider on each side, routed again globally with
# half of M2 to M7 held back in the box (each net made known to the incremental global route by taking one
# pin off and back on), then in detail with the nets around the markers, then two mending rounds.
source [file join [file dirname [info script]] common_trial.tcl]
set violations [router_violations 11_eco]
set markers [away_markers [file join $build 11_eco.drc.rpt]]
set xs {}
set ys {}
foreach marker $markers {
  lassign [lindex $marker 1] x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set grow [expr {round(4.0 * $dbu)}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment [lmap value $region {expr {double($value) / $dbu}}] -layer $layer -adjustment 0.5
}
global_route -start_incremental
set through {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [list $region]]} {
      lappend through $net
      break
    }
  }
}
foreach net $through {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental
set nets [lsort -unique [concat [nets_around [lmap marker $markers {lindex $marker 1}]] $through]]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Region route: [llength $through] nets through the box, [llength $nets] routed again in detail"
route_block 11_eco
set violations [router_violations 11_eco]
puts "TRIAL region route: $violations router violations, [llength [away_markers [file join $build 11_eco.drc.rpt]]] away from the maps, [wiring_faults] faults of wiring"
