# Only the named corner is loaded, since with both in one session the fast model takes the slow minimum periods.
set view_corner [string toupper $::env(CORNER)]
set corners [list [dict get {SS slow FF fast} $view_corner] $view_corner]
set previous_stage 12_final
# The shared settings fix the thread count for the layout stages, so the count given to this session is restored.
set session_threads [ord::thread_count]
source [file join [file dirname [info script]] common.tcl]
source [file join $root flow reports.tcl]
set_thread_count $session_threads
set view_name 13_timing_[string tolower $view_corner]

# PARASITICS
extract_for_timing $view_name

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name dps_slice_[string tolower $view_corner] [file join $build $view_name.lib]
