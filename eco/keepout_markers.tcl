# TRIAL: each marker's metal kept out around it, two pitches wide, while the nets around the markers are
# routed again; the keep-outs are removed after each of three rounds.
source [file join [file dirname [info script]] common_trial.tcl]
set violations [router_violations 11_eco]
for {set round 1} {$round <= 3} {incr round} {
  set markers [away_markers [file join $build 11_eco.drc.rpt]]
  if {[llength $markers] == 0} {
    break
  }
  set keepouts {}
  set boxes {}
  foreach marker $markers {
    lassign $marker metal box
    set grow [expr {2 * [$metal getPitch]}]
    lassign $box x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block $metal [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
      [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    lappend boxes $box
  }
  set nets [nets_around $boxes]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Keep-out round $round: $violations router violations, [llength $markers] markers away from the maps kept out; [llength $nets] nets routed again"
  route_block 11_eco
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  set violations [router_violations 11_eco]
}
puts "TRIAL keep-outs: $violations router violations, [llength [away_markers [file join $build 11_eco.drc.rpt]]] away from the maps"
