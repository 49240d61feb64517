source [file join [file dirname [info script]] config.tcl]

set corner $env(HANDOFF_CORNER)
set views $env(HANDOFF_DIR)

# one corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output. The macros have one typical view for all corners
foreach file $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $env(HANDOFF_DB)
source $platform/setRC.tcl

# parasitics
# the kit has one set of extraction rules, so every corner gets the same RC
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/l1pf_$corner.spef
read_spef $views/l1pf_$corner.spef

# functional constraints after the tree, less the input drivers, which the
# model would count into every arc from the clock ports
set clock_tree_built 1
utl::teeStringBegin
read_sdc $env(HANDOFF_SDC)
set said [utl::teeStringEnd]
if {[regexp {STA-0366|STA-0471|not found} $said]} {
    error "constraints: $env(HANDOFF_SDC) names objects that the design does not have"
}

report_worst_slack -max
report_worst_slack -min
report_tns -max

write_timing_model -library_name l1pf_$corner -cell_name l1pf $views/l1pf_$corner.lib
