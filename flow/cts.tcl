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

# clock gates that share a tree net
# the second gate of each pair clocks registers that capture from the first
# gate's registers a short way off; on the first gate's tree net the two
# share their clock path down to the gates, so the derates of an unshared
# path add nothing to those registers' hold
foreach pair $shared_net_gates {
    set pins [lmap name $pair {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "clock tree: no clock gate $name"
        }
        $inst findITerm CLK
    }]
    lassign $pins first second
    if {[$first getNet] ne [$second getNet]} {
        $second connect [$first getNet]
        puts "clock tree: [lindex $pair 1] moved onto the tree net of [lindex $pair 0]"
    }
}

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
# each level, the buffer takes the one that clocks the macro closest to its
# lead ahead of the registers that launch into it, at both corners, where a
# late macro counts three times. That pays part of the macros' 50 ps of hold
# and starts their read data early. A net that leaves the macro less than
# 5 ps ahead at either corner is taken only where no other is. The nearest
# nets overall are nearly all first-level ones, and from those alone data
# macros 0 to 2 stayed under 5 ps ahead at the fast corner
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
# leads of 40 ps at FF and 60 ps at SS took the hold cells on macro inputs
# from 672 to 492 against 30 and 45 (runs base-2a and base-2b), and setup
# into the macros keeps over 100 ps at 1.0 GHz. At 50 and 75 ps they fell to
# 73, but the upper tree nets' new loads made the input port registers later
# and added 632 cells there (run base-2c)
set macro_lead {slow 60 fast 40}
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
            if {$late > [dict get $::macro_lead $scene] - $::macro_least_lead} {
                set behind 1
            }
        }
        lappend tried [list $behind $miss $net $late]
    }
    return $tried
}

# the second round sees the loads that the first put on shared nets. Nets
# of the fourth level are offered only to a macro that no net of the first
# three leaves the least lead ahead at both corners, or brings within 5 ps of
# its lead at FF: taken by every macro against the release 1.2 lead of 20 ps,
# they pulled the macros 50 ps ahead at SS and cost 3 ps of hold at FF
foreach round {1 2} {
    dict for {name buffer} $macro_buffers {
        set pins [dict get $macro_clocks $name]
        lassign [$buffer getLocation] x y
        set targets [lmap scene {slow fast} { expr {[mean_arrival [dict get $macro_registers $name] $scene] - [dict get $macro_lead $scene]} }]
        set candidates {}
        dict for {level nets} $tree_levels {
            set nearest [lsort -real -index 1 [lmap net $nets { list $net {*}[nearest_pin $net $x $y] }]]
            dict set candidates $level [lmap entry [lrange $nearest 0 [expr {$per_level - 1}]] { lindex $entry 0 }]
        }
        set near [lsort -unique [concat [dict get $candidates 1] [dict get $candidates 2] [dict get $candidates 3]]]
        set tried [try_nets $name $buffer $pins $targets $near]
        set best [lindex [lsort -integer -index 0 [lsort -real -index 1 $tried]] 0]
        if {[lindex $best 0] || [lindex $best 3] > 5} {
            set farther [lsort -unique [lmap net [dict get $candidates 4] { expr {$net in $near ? [continue] : $net} }]]
            lappend tried {*}[try_nets $name $buffer $pins $targets $farther]
            set best [lindex [lsort -integer -index 0 [lsort -real -index 1 $tried]] 0]
        }
        [$buffer findITerm A] connect [lindex $best 2]
    }
}
detailed_placement
estimate_parasitics -placement

# input port registers ahead of the mean
# a layout may clock the registers that capture the ports named in
# input_lead_ports ahead of the mean register arrival, from which the port
# budgets count, by input_lead ps at each corner. Their hold is then paid by
# the clock in place of delay cells on the port paths. The registers of each
# leaf get a buffer of their own, fed from the tree net of the first three
# levels that clocks them nearest that lead, a late one counted three times
proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[is_repeater $inst]} {
                    lappend pending [[$inst getFirstOutput] getNet]
                }
            }
        }
    }
    lsort -unique $found
}

if {[llength $input_lead_ports]} {
    set core_registers {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst] && [clock_of $inst] eq "core_clk"} {
            lappend core_registers $inst
        }
    }
    set input_targets [lmap scene {slow fast} { expr {[mean_arrival $core_registers $scene] - [dict get $input_lead $scene]} }]
    set captured {}
    foreach pattern $input_lead_ports {
        lappend captured {*}[port_registers $pattern]
    }
    set leaves {}
    foreach inst [lsort -unique $captured] {
        dict lappend leaves [[pin_of $inst CLK] getNet] $inst
    }
    set moved 0
    dict for {leaf registers} $leaves {
        set pins [lmap inst $registers { get_pins [$inst getName]/CLK }]
        set x 0
        set y 0
        foreach inst $registers {
            lassign [[pin_of $inst CLK] getAvgXY] ok pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {double($x) / [llength $registers] / $dbu}]
        set y [expr {double($y) / [llength $registers] / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name input_clkbuf -net_name input_clk
        lassign [driver_of [[pin_of [lindex $registers 0] CLK] getNet]] kind driver
        set buffer [$driver getInst]
        set near {}
        foreach level {1 2 3} {
            set nearest [lsort -real -index 1 [lmap net [dict get $tree_levels $level] { \
                list $net {*}[nearest_pin $net [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] }]]
            lappend near {*}[lmap entry [lrange $nearest 0 [expr {$per_level - 1}]] { lindex $entry 0 }]
        }
        set tried {}
        foreach net [lsort -unique $near] {
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set miss 0
            foreach scene {slow fast} target $input_targets {
                set late [expr {[mean_arrival $registers $scene] - $target}]
                set miss [expr {$miss + ($late > 0 ? 3 * $late : -$late)}]
            }
            lappend tried [list $miss $net]
        }
        [$buffer findITerm A] connect [lindex [lsort -real -index 0 $tried] 0 1]
        incr moved [llength $registers]
    }
    detailed_placement
    estimate_parasitics -placement
    set line "input registers: $moved registers of [join $input_lead_ports {, }] on [dict size $leaves] buffers"
    foreach scene {slow fast} target $input_targets {
        append line [format ", %s %.1f against the mean %.1f" $scene [mean_arrival [lsort -unique $captured] $scene] \
            [expr {$target + [dict get $input_lead $scene]}]]
    }
    puts $line
}

# port budgets follow the tree
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners

# scan chains along the tree
# the placement stitched the chains before the tree stood, so a link could
# join flops whose clock paths part high in the tree, and the derates on the
# unshared paths cost its hold. The chains are stitched again in the order
# of a walk of the tree: the flops of each leaf net together, leaves taken
# beside their siblings, nearest first. Only scan inputs and the inputs of
# the output gates change
proc clock_parent {net} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
        return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        return [[pin_of $inst CLK] getNet]
    }
    if {[is_repeater $inst]} {
        return [[$inst getFirstInput] getNet]
    }
    error "scan order: the clock net [$net getName] is driven by [$inst getName]"
}

set scan_flops {}
set leaf_flops {}
set parent_of {}
set children {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lappend scan_flops $inst
    set net [[pin_of $inst CLK] getNet]
    dict lappend leaf_flops $net $inst
    while {![dict exists $parent_of $net]} {
        set parent [clock_parent $net]
        dict set parent_of $net $parent
        if {$parent eq ""} break
        dict lappend children $parent $net
        set net $parent
    }
}

proc flop_xy {inst} {
    lassign [[pin_of $inst CLK] getAvgXY] ok x y
    list $x $y
}

# sums of x, y and count of the flops under a tree net
proc spread_of {net} {
    global spread leaf_flops children
    if {[dict exists $spread $net]} {
        return [dict get $spread $net]
    }
    lassign {0 0 0} sx sy count
    if {[dict exists $leaf_flops $net]} {
        foreach inst [dict get $leaf_flops $net] {
            lassign [flop_xy $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {[dict exists $children $net]} {
        foreach child [dict get $children $net] {
            lassign [spread_of $child] cx cy cn
            set sx [expr {$sx + $cx}]
            set sy [expr {$sy + $cy}]
            incr count $cn
        }
    }
    dict set spread $net [list $sx $sy $count]
    return [list $sx $sy $count]
}

# walk under a net from the current place: the nearest of its own flops or
# child subtrees first, flops of one leaf in a nearest-neighbour run
proc walk_tree {net} {
    global leaf_flops children walk_x walk_y walk_order
    set items {}
    if {[dict exists $leaf_flops $net]} {
        set sx 0
        set sy 0
        foreach inst [dict get $leaf_flops $net] {
            lassign [flop_xy $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength [dict get $leaf_flops $net]]
        lappend items [list flops $net [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    if {[dict exists $children $net]} {
        foreach child [dict get $children $net] {
            lassign [spread_of $child] sx sy count
            lappend items [list tree $child [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }
    while {[llength $items]} {
        set best 0
        set nearest inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 2] - $walk_x) + abs([lindex $item 3] - $walk_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $items $best] kind what
        set items [lreplace $items $best $best]
        if {$kind eq "tree"} {
            walk_tree $what
            continue
        }
        set left [dict get $leaf_flops $what]
        set run {}
        while {[llength $left]} {
            set best 0
            set nearest inf
            set index 0
            foreach inst $left {
                lassign [flop_xy $inst] x y
                set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $index
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend run [list $inst {*}[flop_xy $inst]]
            lassign [flop_xy $inst] walk_x walk_y
        }
        set run [untangle $run]
        lappend walk_order {*}[lmap entry $run { lindex $entry 0 }]
        lassign [lrange [lindex $run end] 1 2] walk_x walk_y
    }
}

# a run shortened by reversing stretches of it while that helps (2-opt),
# its first flop kept
proc untangle {run} {
    set count [llength $run]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            lassign [lindex $run $i] - ax ay
            lassign [lindex $run $i+1] - bx by
            set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                lassign [lindex $run $j] - cx cy
                set before $ab
                set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
                if {$j + 1 < $count} {
                    lassign [lindex $run $j+1] - dx dy
                    set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
                    set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
                }
                if {$after < $before} {
                    set run [concat [lrange $run 0 $i] [lreverse [lrange $run $i+1 $j]] [lrange $run $j+1 end]]
                    lassign [lindex $run $i+1] - bx by
                    set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
                    set improved 1
                }
            }
        }
    }
    return $run
}

# each clock's walk, cut into its chains of equal length
set spread {}
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all $chain_clocks $clock]
    set tree_root [[$block findBTerm $clock] getNet]
    set port [[$block findBTerm "scan_in\[[lindex $indexes 0]\]"] getBBox]
    set walk_x [$port xMin]
    set walk_y [$port yMin]
    set walk_order {}
    walk_tree $tree_root
    set size [expr {([llength $walk_order] + [llength $indexes] - 1) / [llength $indexes]}]
    set start 0
    foreach index $indexes {
        dict set chains $index [lrange $walk_order $start [expr {$start + $size - 1}]]
        incr start $size
    }
}
set walked [tcl::mathop::+ {*}[lmap flops [dict values $chains] { llength $flops }]]
if {$walked != [llength $scan_flops]} {
    error "scan order: the walks reach $walked of [llength $scan_flops] scan flops"
}

# the leaf runs of each chain, which may be walked either way
set chain_groups {}
dict for {index flops} $chains {
    set groups {}
    set group {}
    set leaf ""
    foreach inst $flops {
        set net [[pin_of $inst CLK] getNet]
        if {$net ne $leaf && [llength $group]} {
            lappend groups $group
            set group {}
        }
        lappend group $inst
        set leaf $net
    }
    lappend groups $group
    dict set chain_groups $index $groups
}

# the net that feeds each chain, behind the scan input's port buffer
set chain_heads {}
foreach index [dict keys $chains] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    dict set chain_heads $index $net
}

# hold slack of every scan link at the fast corner, and the link lengths;
# a link counts as short by what it lacks of the hold repair's margin below
set link_margin 10
set si_pins [get_pins -quiet [lmap inst $scan_flops { string cat [$inst getName] /SI }]]
proc si_name {inst} {
    string cat [string map {\\ {}} [$inst getName]] /SI
}
proc link_slacks {} {
    estimate_parasitics -placement
    set slacks {}
    foreach path [find_timing_paths -path_delay min -scenes fast -to $::si_pins -group_path_count 100000 \
            -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach inst $::scan_flops {
        if {![dict exists $slacks [si_name $inst]]} {
            error "scan order: no hold path to [$inst getName]/SI"
        }
    }
    return $slacks
}
proc link_summary {slacks} {
    set short 0
    set worst inf
    set shortfall 0
    foreach inst $::scan_flops {
        set slack [dict get $slacks [si_name $inst]]
        set worst [expr {min($worst, $slack)}]
        if {$slack < $::link_margin} {
            incr short
            set shortfall [expr {$shortfall + $::link_margin - $slack}]
        }
    }
    format "%d links under %d ps, %.0f ps short in all, worst %.1f ps" $short $::link_margin $shortfall $worst
}
proc link_length {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    foreach inst $::scan_flops {
        set net [[pin_of $inst SI] getNet]
        lassign [driver_of $net] kind driver
        if {$kind eq "pin"} {
            lassign [$driver getAvgXY] ok x0 y0
            lassign [[pin_of $inst SI] getAvgXY] ok x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    expr {double($length) / $dbu}
}
set placed_slacks [link_slacks]
puts [format "scan order: placement order, %s, %.0f um of links" [link_summary $placed_slacks] [link_length]]

# the chains with each leaf run walked forward (0) or back (1)
proc stitch {orientations} {
    dict for {index groups} $::chain_groups {
        set net [dict get $::chain_heads $index]
        foreach group $groups flip [dict get $orientations $index] {
            foreach inst [expr {$flip ? [lreverse $group] : $group}] {
                [pin_of $inst SI] connect $net
                set net [[pin_of $inst QN] getNet]
            }
        }
        [[[ord::get_db_block] findInst scan_out_gate_$index] findITerm A] connect $net
    }
}

proc stitch_pattern {pattern} {
    set orientations {}
    dict for {index groups} $::chain_groups {
        set flips {}
        for {set group 0} {$group < [llength $groups]} {incr group} {
            lappend flips [switch $pattern {
                forward { expr 0 }
                back { expr 1 }
                odd { expr {$group % 2} }
                even { expr {1 - $group % 2} }
            }]
        }
        dict set orientations $index $flips
    }
    stitch $orientations
}

# repeaters that fed only the links as placed go
set loose [lmap inst $scan_flops { [pin_of $inst SI] getNet }]
foreach index [dict keys $chains] {
    lappend loose [[[$block findInst scan_out_gate_$index] findITerm A] getNet]
}
proc dangling_nets {} {
    set found 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] == 0} {
            incr found
        }
    }
    return $found
}
set dangling [dangling_nets]
set cells [llength [$block getInsts]]
stitch_pattern forward
foreach net [lsort -unique $loose] {
    remove_unloaded $net
}
puts "scan order: [expr {$cells - [llength [$block getInsts]]}] repeaters that fed only the placed links removed"

# directions
# each run's direction is chosen from timed slack, because the clock
# arrivals within a leaf differ by a fraction of a ps and the wire and load
# of each link matter more. Four stitches time every link that a choice of
# directions can make: all runs forward, all back, and alternating both ways
set patterns {forward back odd even}
foreach pattern $patterns {
    stitch_pattern $pattern
    dict set pattern_slacks $pattern [link_slacks]
}

proc shortfall {pattern inst} {
    set slack [dict get $::pattern_slacks $pattern [si_name $inst]]
    expr {max(0.0, $::link_margin - $slack)}
}
proc run_cost {group flip} {
    set cost 0.0
    set flops [expr {$flip ? [lreverse $group] : $group}]
    foreach inst [lrange $flops 1 end] {
        set cost [expr {$cost + [shortfall [expr {$flip ? "back" : "forward"}] $inst]}]
    }
    return $cost
}

# directions of least hold shortfall along each chain
set orientations {}
dict for {index groups} $chain_groups {
    set first [lindex $groups 0]
    set cost {}
    set choices {}
    foreach flip {0 1} {
        set entry [expr {$flip ? [lindex $first end] : [lindex $first 0]}]
        lappend cost [expr {[shortfall [expr {$flip ? "back" : "forward"}] $entry] + [run_cost $first $flip]}]
        lappend choices $flip
    }
    for {set group 1} {$group < [llength $groups]} {incr group} {
        set run [lindex $groups $group]
        set next_cost {}
        set next_choices {}
        foreach flip {0 1} {
            set entry [expr {$flip ? [lindex $run end] : [lindex $run 0]}]
            set best inf
            foreach before {0 1} {
                if {$before == $flip} {
                    set pattern [expr {$flip ? "back" : "forward"}]
                } else {
                    set pattern [expr {$before == ($group - 1) % 2 ? "odd" : "even"}]
                }
                set total [expr {[lindex $cost $before] + [shortfall $pattern $entry]}]
                if {$total < $best} {
                    set best $total
                    set from $before
                }
            }
            lappend next_cost [expr {$best + [run_cost $run $flip]}]
            lappend next_choices [concat [lindex $choices $from] $flip]
        }
        set cost $next_cost
        set choices $next_choices
    }
    dict set orientations $index [lindex $choices [expr {[lindex $cost 0] <= [lindex $cost 1] ? 0 : 1}]]
}
stitch $orientations
set stitched {}
dict for {index groups} $chain_groups {
    set flops {}
    foreach group $groups flip [dict get $orientations $index] {
        lappend flops {*}[expr {$flip ? [lreverse $group] : $group}]
    }
    dict set stitched $index $flops
}
set tree_slacks [link_slacks]
puts [format "scan order: tree order, %s, %.0f um of links" [link_summary $tree_slacks] [link_length]]
foreach pattern $patterns {
    puts "scan order: $pattern, [link_summary [dict get $pattern_slacks $pattern]]"
}

if {[dangling_nets] > $dangling} {
    error "scan order: [expr {[dangling_nets] - $dangling}] nets were left without loads"
}

# links by the tree level at which their two clock paths part
set kinds {}
dict for {index flops} $stitched {
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        set a [[pin_of $first CLK] getNet]
        set b [[pin_of $second CLK] getNet]
        if {$a eq $b} {
            dict incr kinds leaf
        } elseif {[dict get $parent_of $a] eq [dict get $parent_of $b]} {
            dict incr kinds siblings
        } else {
            dict incr kinds farther
        }
    }
}
puts "scan order: links within a leaf, between sibling leaves and farther apart: $kinds"

# record
set record [open $build/scan_chains.txt w]
dict for {index flops} $stitched {
    puts $record "chain $index [lindex $chain_clocks $index] [llength $flops]"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
    puts "scan order: chain $index on [lindex $chain_clocks $index], [llength $flops] flops in [llength [dict get $chain_groups $index]] leaf runs"
}
close $record

# setup, then hold at both corners
# the platform's *xp* pattern bars the HB delay cells; hold repair may use
# them, which takes about half as many cells as buffers alone
repair_timing -setup
set before [get_cells *]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin_tree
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
