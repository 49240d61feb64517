source [file join [file dirname [info script]] config.tcl]
load_stage scan_stitch

set_dont_use $dont_use
estimate_parasitics -placement

buffer_ports
repair_design
repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns

save_stage repair
