# the flow's settings default the period to the layout's own, 1000 ps, so
# each level's period must be given; the 900 MHz level would otherwise be
# written at 1.0 GHz
if {![info exists env(CORE_PERIOD_PS)]} {
    error "handoff: CORE_PERIOD_PS is not set"
}
source [file join [file dirname [info script]] corners.tcl]

set mode $env(HANDOFF_MODE)
set level $env(HANDOFF_LEVEL)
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
# each mode's constraints of the layout handed off, by their path under constraints/
set constraints [expr {$mode eq "func" ? $env(HANDOFF_FUNC) : $env(HANDOFF_SHIFT)}]
read_sdc $root/constraints/$constraints.sdc
set said [utl::teeStringEnd]
if {[regexp {STA-0366|STA-0471|not found} $said]} {
    error "constraints: $constraints.sdc names objects that the design does not have"
}

set written $env(HANDOFF_WORK)/${level}_$mode.sdc
write_sdc -digits 4 $written

# driving cell by name alone
# write_sdc names the library that the cell was found in, the slow one here,
# and a session at another corner would then time the drivers at SS. Every
# corner's Liberty has the cell, so the name alone is found at any corner
set file [open $written]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell\s(?:.*\s)?)-library\s+\S+\s} $text {\1} text
set file [open $views/${level}_$mode.sdc w]
puts -nonewline $file $text
close $file
