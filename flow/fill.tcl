source [file join [file dirname [info script]] config.tcl]
load_stage route

# fillers in every gap of every row; the taps stay
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supply

save_stage fill
