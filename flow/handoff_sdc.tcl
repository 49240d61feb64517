source [file join [file dirname [info script]] corners.tcl]

set mode $env(HANDOFF_MODE)
set views $env(HANDOFF_DIR)

# both corners that the flow times, so that the port budgets take the
# register nearest the mean arrival at each, as after the tree
define_corners slow fast
foreach slow $liberty_files fast $fast_liberty_files {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $env(HANDOFF_DB)
read_spef $env(HANDOFF_SPEF)

set clock_tree_built 1
utl::teeStringBegin
read_sdc $root/constraints/$mode.sdc
set said [utl::teeStringEnd]
if {[regexp {STA-0366|STA-0471|not found} $said]} {
    error "constraints: $mode.sdc names objects that the design does not have"
}

write_sdc -digits 4 $views/l1pf_$mode.sdc
