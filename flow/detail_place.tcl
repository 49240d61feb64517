source [file join [file dirname [info script]] config.tcl]
load_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose
check_supply
check_constrained

save_stage detail_place
