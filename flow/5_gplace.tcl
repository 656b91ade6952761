set previous_stage 4_pdn
source [file join [file dirname [info script]] common.tcl]

# CONSTRAINTS
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $place_density

write_db [file join $build 5_gplace.odb]
