# Runs the flow's case-analysis procedures (flow/common.tcl, section CASE ANALYSIS AND LIMITS) in plain tclsh
# against one constraints file, with the timer's two case-analysis commands replaced by recorders.
# Usage: tclsh tests/cases/case_lift.tcl FLOW_COMMON_TCL SDC
# Prints the commands run in order and "case lift: PASS" when every case line was lifted before the body
# and put back after it, also after a body that fails. Any error in the procedures ends with exit 1.
lassign $argv common sdc_file
set text [read [set file [open $common]]][close $file]
set start [string first "# CASE ANALYSIS AND LIMITS" $text]
if {$start < 0} {
  puts "case lift: FAIL, no section CASE ANALYSIS AND LIMITS in $common"
  exit 1
}
eval [string range $text $start end]

set ::calls {}
proc unset_case_analysis {args} {lappend ::calls "unset $args"}
proc set_case_analysis {args} {lappend ::calls "set $args"}
proc get_ports {name} {return $name}

if {[catch {
  set lines [case_analysis_lines]
  set inside [with_case_lifted {llength $::calls}]
  set failed [catch {with_case_lifted {error "body failed"}}]
} message]} {
  puts "case lift: FAIL, $message"
  exit 1
}
puts [join $::calls \n]
set n [llength $lines]
set expected [expr {4 * $n}]
if {$inside != $n || !$failed || [llength $::calls] != $expected} {
  puts "case lift: FAIL, $inside lifted before the body of $n lines, body failure caught $failed, [llength $::calls] calls of $expected"
  exit 1
}
set order [lmap call $::calls {lindex $call 0}]
set want [concat [lrepeat $n unset] [lrepeat $n set] [lrepeat $n unset] [lrepeat $n set]]
if {$order ne $want} {
  puts "case lift: FAIL, calls out of order: $order"
  exit 1
}
puts "case lift: PASS, $n case lines lifted and put back twice"
