# plants one fault at a time for the checks that end the route of a metal
# change, on the placed design; a check that passes a fault fails this test
source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow metal_wires.tcl]

read_db $env(FAULTS_DB)
set block [ord::get_db_block]
set work [file normalize [file join $root build eco_refusals]]
file mkdir $work
set markers $work/route_faults_drc.rpt

proc expect_fault {what faults wanted} {
    foreach text $wanted {
        if {![string match "*$text*" [join $faults "\n"]]} {
            puts "FAIL $what: no fault '$text' among: $faults"
            return 1
        }
    }
    puts "pass $what: [join $faults {; }]"
    return 0
}

# a net of two cells
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getITermCount] == 2 && [$net getBTermCount] == 0} {
        set victim $net
        break
    }
}
set name [$victim getName]

# the net routed as the metal route does it, every other net held: no fault
foreach net [$block getNets] {
    if {$net ne $victim && ![$net isSpecial]} {
        hold_net $net
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
set_thread_count 4
detailed_route -output_drc $markers -verbose 0
set faults [route_faults $block [list $name] $markers]
if {[llength $faults]} {
    puts "FAIL clean: $faults"
    exit 1
}
puts "pass clean: $name routed alone, no fault"

set failed 0

# the router's markers
write_lines $markers {"violation type: Short"}
incr failed [expect_fault "router markers" [route_faults $block {} $markers] {"the router left markers"}]

# no marker report at all
file delete $markers
incr failed [expect_fault "missing marker report" [route_faults $block {} $markers] {"no marker report"}]

# a changed net left without wire
close [open $markers w]
odb::dbWire_destroy [$victim getWire]
incr failed [expect_fault "net without wire" [route_faults $block [list $name] $markers] [list "$name has 2 pins and no wire"]]

# a changed net with a loose piece of wire on M8
lassign [[lindex [$victim getITerms] 0] getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $victim]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
incr failed [expect_fault "wire on M8" [route_faults $block [list $name] $markers] \
    [list "$name has wire on M8" "wiring faults"]]

if {$failed} {
    puts "metal route checks: $failed planted faults passed"
    exit 1
}
puts "metal route checks: every planted fault stopped its check"
