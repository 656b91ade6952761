# Shared start of the ECO trials: the reduced outline's database after the ECO, its constraints, and the
# ECO stage's own procedures (pin_rects, m1_pin_crossings and nets_around), read from flow/11_eco.tcl.
set previous_stage 11_eco
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $root flow reports.tcl]
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set eco_text [read [set eco_file [open [file join $root flow 11_eco.tcl]]]][close $eco_file]
set procs_start [string first "proc pin_rects " $eco_text]
set procs_end [string first "proc clear_m1_pin_crossings " $eco_text]
if {$procs_start < 0 || $procs_end < $procs_start} {
  error "flow/11_eco.tcl no longer holds pin_rects to nets_around before clear_m1_pin_crossings"
}
eval [string range $eco_text $procs_start [expr {$procs_end - 1}]]

# Markers away from the maps on signal nets, each with the metal it lies on (the metal above a cut).
proc away_markers {file_name} {
  set tech [[ord::get_db] getTech]
  set map_pins [map_pin_boxes 0.2]
  set markers {}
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
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    if {!$signal || ($layer eq "M4" && [overlaps $box $map_pins])} {
      continue
    }
    set metal [$tech findLayer $layer]
    if {[$metal getType] eq "CUT"} {
      set metal [$metal getUpperLayer]
    }
    lappend markers [list $metal $box]
  }
  close $file
  return $markers
}
