source [file join [file dirname [info script]] config.tcl]
load_stage scan_swap

set_dont_use $dont_use
global_placement -timing_driven -routability_driven -density $place_density
check_macros
check_supply
check_constrained

save_stage global_place
