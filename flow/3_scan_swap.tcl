set previous_stage 2_floorplan
source [file join [file dirname [info script]] common.tcl]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# The cell cannot change master in place because the scan twin has two more pins, so each
# flop is made again under its own name and its nets are joined to the new cell.
set swapped [dict create]
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[regexp $sync_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $twin
}

if {[llength $missing] > 0} {
  puts stderr "Error: [llength $missing] flops have no scan twin, such as [lrange $missing 0 4]"
  exit 1
}

# COUNTS
set report [open [file join $build 3_scan_swap.rpt] w]
set total 0
foreach twin [lsort [dict keys $swapped]] {
  set count [dict get $swapped $twin]
  puts $report [format "%-24s %6d" $twin $count]
  incr total $count
}
puts $report [format "%-24s %6d" "scan flops" $total]
puts $report [format "%-24s %6d" "synchronizer flops kept" [llength $kept]]
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "Scan swap: $total flops now scan flops, [llength $kept] synchronizer flops kept"

write_db [file join $build 3_scan_swap.odb]
write_def [file join $build 3_scan_swap.def]
