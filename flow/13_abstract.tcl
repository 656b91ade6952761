set previous_stage 12_final
# The shared settings fix the thread count for the layout stages, so the count given to this session is restored.
set session_threads [ord::thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $session_threads

# ABSTRACT
write_abstract_lef -bloat_occupied_layers [file join $build 13_abstract.lef]
