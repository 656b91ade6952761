set previous_stage 12_final
# The shared settings fix the thread count for the layout stages, so the count given to this session is restored.
set session_threads [ord::thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $session_threads

# ABSTRACT
write_abstract_lef -bloat_occupied_layers [file join $build 13_abstract.lef]

# DIE ORIGIN
# The reduced outline starts above the strip that it gives up, and the abstract keeps the die's own
# coordinates, so its shapes move down to start at 0 0 and its size becomes the die's.
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_y [expr {double([$die yMin]) / $dbu}]
if {$die_x != 0.0 || $die_y != 0.0} {
  set lef_file [file join $build 13_abstract.lef]
  set file [open $lef_file]
  set lines [split [read $file] \n]
  close $file
  set moved {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent \
        [expr {$x1 - $die_x}] [expr {$y1 - $die_y}] [expr {$x2 - $die_x}] [expr {$y2 - $die_y}]]
    } elseif {[regexp {^(\s*)SIZE\s} $line -> indent]} {
      set line [format "%sSIZE %.3f BY %.3f ;" $indent [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    } elseif {[regexp {^\s*(RECT|POLYGON|ORIGIN)\s} $line]} {
      puts stderr "Error: abstract line not moved: $line"
      exit 1
    }
    lappend moved $line
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $moved \n]
  close $file
}
