# Both corners in one session, which the views must avoid. The check of the views fails on these two models.
set corners {slow SS fast FF}
set previous_stage 12_final
set session_threads [ord::thread_count]
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join $root flow reports.tcl]
set_thread_count $session_threads

extract_for_timing two_corner
set ::clock_tree_built 1
read_sdc $sdc_file
write_timing_model -corner slow -library_name dps_slice_ss [file join $build two_corner_ss.lib]
write_timing_model -corner fast -library_name dps_slice_ff [file join $build two_corner_ff.lib]
