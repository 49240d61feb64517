source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] netlist.tcl]
load_corners detail_place

set block [ord::get_db_block]
set_dont_use $dont_use
estimate_parasitics -placement

# repeaters under a net, and the pins that they reach with the inversion on the way
proc repeater_tree {net inverted} {
    set repeaters {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
            lassign [repeater_tree [[$inst findITerm Y] getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]] more below
            lappend repeaters $inst {*}$more
            lappend sinks {*}$below
        } else {
            lappend sinks [list $iterm $inverted]
        }
    }
    list $repeaters $sinks
}

# scan enable tree
# timing repair leaves scan_en behind a deep mix of buffers and inverter
# pairs; the enable is joined into one net again below its port buffer and
# buffered for load and slew alone
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable [[$port_buffer findITerm Y] getNet]
lassign [repeater_tree $enable 0] repeaters sinks
if {[lsearch -index 1 $sinks 1] >= 0} {
    error "scan enable: a pin takes the enable inverted"
}
foreach sink $sinks {
    [lindex $sink 0] connect $enable
}
foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
repair_design
lassign [repeater_tree $enable 0] repeaters sinks
puts "scan enable: [llength $sinks] pins under [llength $repeaters] buffers"

# macro clock pins off the tree
# the tree builder would put the macros on a tree of their own; they go onto
# the register tree once it stands
set clock_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_clocks [$inst getName] [[$iterm getMTerm] getName]
    }
}
dict for {name pins} $macro_clocks {
    foreach pin $pins {
        [[$block findInst $name] findITerm $pin] disconnect
    }
}

# trees
set gates [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
build_clock_trees $clock_buffers BUFx16f_ASAP7_75t_L
if {[llength [get_cells -quiet -filter "ref_name =~ ICG*" *]] != $gates} {
    error "clock tree: the clock gates changed"
}
puts "clock tree: $gates clock gates kept"

# registers whose outputs reach a macro's inputs through logic alone
proc launching_registers {inst} {
    set found {}
    set seen {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending $iterm
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach driver [[$pin getNet] getITerms] {
            set source [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $seen $source]} continue
            dict set seen $source 1
            if {[is_flop $source]} {
                lappend found $source
            } elseif {![[$source getMaster] isBlock]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending $input
                    }
                }
            }
        }
    }
    return $found
}

proc mean_arrival {registers scene} {
    set times [lmap register $registers { clock_arrival [get_pins [$register getName]/CLK] $scene }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# macros on the register tree
# each macro gets a strong buffer of its own beside its clock pin, fed one to
# three levels above the leaf buffers; of the six tree nets nearest to it at
# each level, the buffer takes the one that clocks the macro closest to 20 ps
# ahead of the registers that launch into it, at both corners, where a late
# macro counts three times. That pays part of the macros' 50 ps of hold and
# starts their read data early. A net that leaves the macro less than 5 ps
# ahead at either corner is taken only where no other is. The nearest nets
# overall are nearly all first-level ones, and from those alone data macros 0
# to 2 stayed under 5 ps ahead at the fast corner
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc feed_of {net} {
    lassign [driver_of $net] kind driver
    [[$driver getInst] findITerm A] getNet
}
proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $pin_x $pin_y]
        }
    }
    return $best
}
proc drives_registers {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[is_flop [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}
set tree_levels {}
foreach inst [tree_buffers $clock_net] {
    if {[drives_registers $inst]} {
        set feed [[$inst findITerm A] getNet]
        foreach level {1 2 3 4} {
            dict lappend tree_levels $level $feed
            set feed [feed_of $feed]
        }
    }
}
dict for {level nets} $tree_levels {
    dict set tree_levels $level [lsort -unique $nets]
}
set tree_nets [lsort -unique [concat {*}[dict values $tree_levels]]]
set macro_lead 20
set macro_least_lead 5
set per_level 6
set dbu [$block getDbUnitsPerMicron]
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    dict set macro_registers $name [launching_registers $inst]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
    set nearest [lindex [lsort -real -index 1 [lmap net $tree_nets { list $net {*}[nearest_pin $net $x $y] }]] 0 0]
    foreach pin $pins {
        [$inst findITerm $pin] connect $nearest
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap pin $pins { get_pins $name/$pin }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name macro_clkbuf -net_name macro_clk
    lassign [driver_of [[$inst findITerm [lindex $pins 0]] getNet]] kind driver
    dict set macro_buffers $name [$driver getInst]
}

# each net tried for a macro's buffer: whether it leaves the macro under the
# least lead at a corner, its miss of the target, and the net
proc try_nets {name buffer pins targets nets} {
    set tried {}
    foreach net $nets {
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set miss 0
        set behind 0
        foreach scene {slow fast} target $targets {
            set late [expr {[clock_arrival [get_pins $name/[lindex $pins 0]] $scene] - $target}]
            set miss [expr {$miss + ($late > 0 ? 3 * $late : -$late)}]
            if {$late > $::macro_lead - $::macro_least_lead} {
                set behind 1
            }
        }
        lappend tried [list $behind $miss $net]
    }
    return $tried
}

# the second round sees the loads that the first put on shared nets. Nets
# of the fourth level are offered only to a macro that no net of the first
# three leaves the least lead ahead at both corners: taken by every macro,
# they pulled the macros 50 ps ahead at SS and cost 3 ps of hold at FF
foreach round {1 2} {
    dict for {name buffer} $macro_buffers {
        set pins [dict get $macro_clocks $name]
        lassign [$buffer getLocation] x y
        set targets [lmap scene {slow fast} { expr {[mean_arrival [dict get $macro_registers $name] $scene] - $macro_lead} }]
        set candidates {}
        dict for {level nets} $tree_levels {
            set nearest [lsort -real -index 1 [lmap net $nets { list $net {*}[nearest_pin $net $x $y] }]]
            dict set candidates $level [lmap entry [lrange $nearest 0 [expr {$per_level - 1}]] { lindex $entry 0 }]
        }
        set near [lsort -unique [concat [dict get $candidates 1] [dict get $candidates 2] [dict get $candidates 3]]]
        set tried [try_nets $name $buffer $pins $targets $near]
        set best [lindex [lsort -integer -index 0 [lsort -real -index 1 $tried]] 0]
        if {[lindex $best 0]} {
            set farther [lsort -unique [lmap net [dict get $candidates 4] { expr {$net in $near ? [continue] : $net} }]]
            lappend tried {*}[try_nets $name $buffer $pins $targets $farther]
            set best [lindex [lsort -integer -index 0 [lsort -real -index 1 $tried]] 0]
        }
        [$buffer findITerm A] connect [lindex $best 2]
    }
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners

# setup, then hold at both corners
# the platform's *xp* pattern bars the HB delay cells; hold repair may use
# them, which takes about half as many cells as buffers alone
repair_timing -setup
set before [get_cells *]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
report_added_cells $before hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# results
report_corners
report_design_area

puts "macro clock arrival against its launching registers (ps, midway between early and late)"
dict for {name pins} $macro_clocks {
    set registers [launching_registers [$block findInst $name]]
    set line [format "%-48s %4d registers" $name [llength $registers]]
    foreach scene {slow fast} {
        set macro [clock_arrival [get_pins $name/[lindex $pins 0]] $scene]
        set mean [mean_arrival $registers $scene]
        append line [format "  %s %5.1f against %5.1f, ahead %5.1f" $scene $macro $mean [expr {$mean - $macro}]]
    }
    puts $line
}

save_stage cts
