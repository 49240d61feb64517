source [file join [file dirname [info script]] corners.tcl]
set clock_tree_built 1
load_corners fill {slow typical fast}

set block [ord::get_db_block]
set_dont_use $dont_use
set scenes {slow SS typical TT fast FF}

# routed parasitics
# the constraints are read again on extracted wires, where the port budgets
# pick their reference register as sign-off does
proc extract_routed {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/eco.spef
    read_spef $::build/eco.spef
    read_constraints
}

# worst slack, total negative slack and failing endpoints of each corner
proc corner_timing {} {
    set timing {}
    foreach scene [dict keys $::scenes] {
        foreach delay {max min} {
            set worst [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack]
            set ends {}
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1] {
                set end [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {$slack < 0 && (![dict exists $ends $end] || $slack < [dict get $ends $end])} {
                    dict set ends $end $slack
                }
            }
            dict set timing $scene $delay [list $worst [tcl::mathop::+ 0 {*}[dict values $ends]] [dict size $ends]]
        }
    }
    return $timing
}

# ends under a hold slack at any corner
proc hold_ends_under {slack} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [get_property $path endpoint]] 1
    }
    dict size $ends
}

proc cell_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_pins {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return $nets
}

# pin shapes of a master relative to its origin
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

# signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc sorted_counts {counts} {
    lsort -stride 2 -index 1 -integer -decreasing $counts
}

proc count_list {counts} {
    join [lmap {name count} [sorted_counts $counts] { string cat $name " " $count }] ", "
}

# timing before
extract_routed
set before [corner_timing]

# both modes
# the functional constraints leave scan_en open, so the graph holds the
# shift paths beside the functional ones. Shift mode differs only in holding
# scan_en high and in its 10 ns period, which hold does not depend on, so
# one repair covers the hold of both modes and setup binds in this one

# hold repair on this extraction
set hold_floor $hold_floor_eco
set hold_margin $hold_margin_eco

set setup_misses [lindex [dict get $before slow max] 2]
set hold_misses [hold_ends_under $hold_floor]
puts "eco: $setup_misses endpoints miss setup at SS, $hold_misses have under $hold_floor ps of hold slack at some corner"

set cells_resized {}
set cells_added {}
set cells_removed 0
set cells_moved 0
set nets_rerouted 0
set nets_open 0
if {$setup_misses || $hold_misses} {
    remove_fillers
    set cells_before [cell_state]
    set nets_before [net_pins]

    # setup, sizing before buffering
    if {$setup_misses} {
        raise_slack_price
        repair_timing -setup -sequence vt_swap,sizeup -skip_size_down
        set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
        if {[get_property $worst slack] < 0} {
            repair_timing -setup -sequence vt_swap,sizeup,buffer -skip_size_down
        }
        restore_slack_price
    }

    # hold at every corner, counted again after the setup repair
    set hold_misses [hold_ends_under $hold_floor]
    if {$hold_misses} {
        set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
        unset_dont_use $hold_cells
        repair_hold_misses $hold_floor $hold_margin
        set_dont_use $hold_cells
    }

    # legalize the new, resized and moved cells alone
    # the incremental route opens only now: inside it every cell whose master
    # changes loses the wires of its nets, threshold swaps too
    global_route -start_incremental
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            dict set changed $name 1
            continue
        }
        lassign [dict get $cells_before $name] master x y orient
        if {[[$inst getMaster] getName] ne $master || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            dict set changed $name 1
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # changes by kind
    set cells_after [cell_state]
    set shapes {}
    set moved {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            dict incr cells_added [lindex $state 0]
            continue
        }
        lassign [dict get $cells_before $name] master x y orient
        set new_master [lindex $state 0]
        if {$new_master ne $master} {
            dict incr cells_resized "$master $new_master"
            foreach name_of [list $master $new_master] {
                if {![dict exists $shapes $name_of]} {
                    dict set shapes $name_of [pin_shapes $name_of]
                }
            }
        }
        if {[lrange $state 1 3] ne [list $x $y $orient]} {
            dict set moved $name 1
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr cells_removed
        }
    }
    set cells_moved [dict size $moved]

    # nets whose pins changed or moved lose their wires; a threshold swap
    # keeps the pin shapes, and with them the wires
    set nets_after [net_pins]
    set stale {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set stale $name 1
            continue
        }
        foreach pin $pins {
            set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {[dict exists $moved $cell]} {
                dict set stale $name 1
                break
            }
            lassign [dict get $cells_before $cell] master
            set new_master [lindex [dict get $cells_after $cell] 0]
            if {$new_master ne $master && [dict get $shapes $master] ne [dict get $shapes $new_master]} {
                dict set stale $name 1
                break
            }
        }
    }
    foreach name [dict keys $stale] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # routes of the touched nets
    global_route -end_incremental
    set nets_rerouted [llength [unrouted_nets]]
    puts "eco: $nets_rerouted nets to route again"
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    check_routed_wires
    set nets_open [llength [unrouted_nets]]

    # fill and checks
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    check_supply
}

save_stage eco

# timing after, and the report
if {$setup_misses || $hold_misses} {
    extract_routed
    set after [corner_timing]
} else {
    set after $before
}

set lines {}
lappend lines "eco timing on extracted routes, before and after (ps)"
lappend lines [format "%-13s %19s %21s %15s" "" "worst slack" "TNS" "failing ends"]
lappend lines [format "%-6s %-6s %9s %9s %10s %10s %7s %7s" corner check before after before after before after]
dict for {scene label} $scenes {
    foreach delay {max min} check {setup hold} {
        lassign [dict get $before $scene $delay] worst_before total_before ends_before
        lassign [dict get $after $scene $delay] worst_after total_after ends_after
        lappend lines [format "%-6s %-6s %9.1f %9.1f %10.1f %10.1f %7d %7d" $label $check \
            $worst_before $worst_after $total_before $total_after $ends_before $ends_after]
    }
}
if {!$setup_misses && !$hold_misses} {
    lappend lines "eco: setup is met at SS and hold at every corner, nothing was changed"
} else {
    set resized_total [tcl::mathop::+ 0 {*}[dict values $cells_resized]]
    set added_total [tcl::mathop::+ 0 {*}[dict values $cells_added]]
    lappend lines "eco: $resized_total cells resized, $added_total added, $cells_removed removed, $cells_moved moved, $nets_rerouted nets routed again"
    if {$added_total} {
        lappend lines "added by master: [count_list $cells_added]"
    }
    set swaps {}
    set sizes 0
    dict for {pair count} $cells_resized {
        lassign [lmap master $pair { regexp -inline {^(.*)_ASAP7_75t_(.*)$} $master }] old new
        if {[lindex $old 1] eq [lindex $new 1]} {
            dict incr swaps "[lindex $old 2] to [lindex $new 2]" $count
        } else {
            incr sizes $count
        }
    }
    if {$resized_total} {
        lappend lines "resized in threshold alone: [count_list $swaps]; in size: $sizes"
    }
    if {$nets_open} {
        lappend lines "eco: $nets_open nets are left without wires"
    }
}

# what the repair could not close goes to sign-off
lassign [dict get $after slow max] worst total ends
if {$ends} {
    lappend lines [format "eco: %d endpoints still miss setup at SS, worst %.1f ps, left for sign-off to judge" $ends $worst]
}
dict for {scene label} $scenes {
    lassign [dict get $after $scene min] worst total ends
    if {$ends} {
        lappend lines [format "eco: %d endpoints still miss hold at %s, worst %.1f ps, left for sign-off to judge" $ends $label $worst]
    }
}

puts [join $lines "\n"]
if {[dict size $cells_resized]} {
    puts "resized, old master, new master, cells:"
    foreach {pair count} [sorted_counts $cells_resized] {
        puts [format "  %-28s %-28s %5d" {*}$pair $count]
    }
}
set report [open $build/eco_report.txt w]
puts $report [join $lines "\n"]
close $report
