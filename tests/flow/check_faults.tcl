# plants one fault at a time in the placed design and expects the flow's own
# check to stop on it; a check that passes a fault fails this test
source [file join [file dirname [info script]] .. .. flow config.tcl]

proc expect_error {what script} {
    if {![catch {uplevel 1 $script} message]} {
        puts "FAIL $what: the check passed"
        return 1
    }
    puts "pass $what: $message"
    return 0
}

set failed 0

# clean design passes every check
load_stage global_place
set block [ord::get_db_block]
if {[catch {check_macros; check_supply; check_constrained} message]} {
    puts "FAIL clean design: $message"
    exit 1
}

# a constraint that matches nothing
set layout_sdc $sdc_file
set sdc_file $root/tests/cases/constraints/missing_port.sdc
incr failed [expect_error "constraint naming a missing port" { read_constraints }]
set sdc_file $layout_sdc

# an unconstrained endpoint: the reset pin's bound taken away
set_false_path -from [get_ports core_rst_n]
incr failed [expect_error "unconstrained endpoint" { check_constrained }]

# an unconnected supply pin
set victim [lindex [$block getInsts] 0]
foreach iterm [$victim getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
    }
}
incr failed [expect_error "unconnected supply pin" { check_supply }]

# an illegal macro: one data macro moved onto another
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $data_macro_grid 0]} {
        lappend macros $inst
    }
}
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation $x $y
[lindex $macros 0] setPlacementStatus FIRM
incr failed [expect_error "overlapping macros" { check_macros }]

if {$failed} {
    puts "flow checks: $failed planted faults passed"
    exit 1
}
puts "flow checks: every planted fault stopped its check"
