# routes the changed nets of the metal change in a scratch design read from
# the patched DEF, with every other net held as special wiring; the routed
# nets leave as encoder steps (routes.txt) and as DEF (routed.def)
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] metal_wires.tcl]

# scratch design from the DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform lef $master.lef]
}
read_def $build/patched.def
set block [ord::get_db_block]

set changed [read_names $build/changed_nets.txt]
set routed {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "metal route: $name is not a net without wire in the patched DEF"
    }
    dict set routed $name 1
}

# held nets
# every shape of the special wiring is checked against the wire it came from
proc special_shapes {net} {
    set shapes {}
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia]} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            lassign [$box getViaXY] x y
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            foreach part [$via getBoxes] {
                lappend shapes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
        }
    }
    return $shapes
}

set held 0
set shape_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set before [lsort [net_shapes $net]]
    hold_net $net
    if {[lsort [special_shapes $net]] ne $before} {
        error "metal route: the held shapes of [$net getName] differ from its wire"
    }
    incr held
    incr shape_count [llength $before]
}
puts "metal route: $held nets held with $shape_count shapes, [dict size $routed] to route"
write_def $build/held.def

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/metal_congestion.rpt -verbose
set_thread_count [setting ECO_THREADS 4]
file delete $build/metal_drc.rpt
detailed_route -output_drc $build/metal_drc.rpt -verbose 1

# any marker, open or net without wire stops the change
set faults [route_faults $block $changed $build/metal_drc.rpt]
if {[llength $faults]} {
    error "metal route: [join $faults {; }]"
}
set steps {}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        lappend steps [list $name [wire_steps $wire]]
    }
}

write_def $build/routed.def
write_lines $build/routes.txt $steps
puts "metal route: [llength $steps] nets routed, no marker, no wiring fault"
