set top dps_slice
set out $::env(SYNTH_DIR)

# LIBRARIES
read_liberty $::env(LIBERTY)

# DONT-USE CELLS
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and the layout swaps it for SDFH. Scan flops come from
# the layout alone, and the fractional sizes stay out as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*}

# SETTINGS
# Registers keep their names, kinds and polarity, so that sign-off's RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# The units stay as modules only to name their cells. Logic is still optimised across their borders.
set_keep_hierarchy -all -across
set_thread_count $::env(THREADS)

# DESIGN
read_rtl -top $top -parameter CHANNELS=$::env(CHANNELS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# PATH MARGINS
# Synthesis sizes logic by its own wire estimate, which the reduced outline's longer wires overrun (run records
# r42 and r43). Two families are built with time in hand: the filler's sixteen cost compares, from the loop's
# cost and remainder registers, which came out as ripple carries of about 500 ps and missed by 57 ps (r42), and
# the cutter's fetch choice, from the entry states through the free count and the queue choice into the entries'
# queue and order flags and the queues' entry counts, with the saturation flag of its segment divider, which
# missed by up to 30 ps once the compares were mended (r43).
set_path_margin 150 -from [get_cells {u_filler/l_cost* u_filler/l_rem*}]
set_path_margin 40 -to [get_cells {u_cutter/e_behind* u_cutter/e_queue* u_cutter/g_queue*own_r* u_cutter/sz_sat*}]

synthesize -stages $out/stages
report_results

# NETLIST AND REPORTS
write_netlist -flat -paths $out/$top.v
report_cell_usage -flat > $out/cells.rpt

# Area by unit, from the first level of each cell's name
set count {}
set area {}
set slvt 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    if {![dict exists $count $unit]} {
        dict set count $unit 0
        dict set area $unit 0.0
    }
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set total [llength [get_cells *]]
set report [open $out/units.rpt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
puts $report [format "%-24s %8d" total $total]
puts $report [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report
