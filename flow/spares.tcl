source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] netlist.tcl]
load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: the libraries have no $name"
    }
    return $master
}

# flavour of the gates
# the commonest among the logic cells; the flop stays in lvt with every other register
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|DFF|SDF|ICG|DHL|DLL)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set flavours [lsort -stride 2 -index 1 -integer -decreasing $flavours]
set flavour [lindex $flavours 0]
puts "spares: logic cells by flavour $flavours; the gates are ${flavour}"

# free sites
# rows stop at macro halos and blockages already; taps and fixed cells are
# taken out, and the cells of global placement, which move later, are not
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set step [$first_row getSpacing]
set site_origin [lindex [$first_row getOrigin] 0]
set free {}
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
dict for {y spans} $free {
    dict set free $y [lsort -integer -index 0 $spans]
}

proc take {y x0 x1} {
    global free
    if {![dict exists $free $y]} return
    set kept {}
    foreach span [dict get $free $y] {
        lassign $span a b
        if {$b <= $x0 || $a >= $x1} {
            lappend kept $span
            continue
        }
        if {$a < $x0} {
            lappend kept [list $a $x0]
        }
        if {$b > $x1} {
            lappend kept [list $x1 $b]
        }
    }
    dict set free $y $kept
}

proc overlap {first second} {
    set found {}
    foreach span $first {
        lassign $span a b
        foreach other $second {
            lassign $other c d
            if {max($a, $c) < min($b, $d)} {
                lappend found [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
            }
        }
    }
    return $found
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach y [dict keys $free] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            take $y [$box xMin] [$box xMax]
        }
    }
}

# nearest free place for rows of cells stacked from a lower row, each row as
# wide as given: x, y and the distance of its centre from the target
proc find_spot {widths target_x target_y reach} {
    global free row_height step site_origin
    set width [tcl::mathfunc::max {*}$widths]
    set tall [expr {[llength $widths] * $row_height}]
    set best {}
    foreach y [dict keys $free] {
        if {abs($y + $tall / 2.0 - $target_y) > $reach} continue
        set spans [dict get $free $y]
        for {set row 1} {$row < [llength $widths]} {incr row} {
            set above [expr {$y + $row * $row_height}]
            set spans [expr {[dict exists $free $above] ? [overlap $spans [dict get $free $above]] : {}}]
        }
        foreach span $spans {
            lassign $span a b
            set x [expr {min(max(round($target_x - $width / 2.0), $a), $b - $width)}]
            set x [expr {$site_origin + int(ceil(double($x - $site_origin) / $step)) * $step}]
            if {$x < $a || $x + $width > $b} continue
            set distance [expr {hypot($x + $width / 2.0 - $target_x, $y + $tall / 2.0 - $target_y)}]
            if {![llength $best] || $distance < [lindex $best 2]} {
                set best [list $x $y $distance]
            }
        }
    }
    return $best
}

set orientations {R0 N MX FS MY FN R180 S}
proc put {inst x y} {
    global row_orient
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    take $y $x [expr {$x + [[$inst getMaster] getWidth]}]
}

# revision tie pairs
# the placer puts the wired cell beside the APB registers that read its bit
# and the other anywhere, since it has no load; both go side by side where
# the wired one is, and stay there
set apb_registers {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match u_apb_regs.* [$inst getName]]} {
        lappend apb_registers [$inst getLocation]
    }
}
set fixed {}
foreach pair [revision_ties] {
    lassign $pair bit wired partner net
    lassign [$wired getLocation] x y
    set pair_width [expr {[[$wired getMaster] getWidth] + [[$partner getMaster] getWidth]}]
    set spot [find_spot [list $pair_width] $x $y [expr {10 * $dbu}]]
    if {![llength $spot]} {
        error "revision: no free place near bit $bit's tie cells"
    }
    lassign $spot x y
    put $wired $x $y
    put $partner [expr {$x + [[$wired getMaster] getWidth]}] $y
    lappend fixed $wired $partner
    set nearest [tcl::mathfunc::min {*}[lmap at $apb_registers { expr {hypot([lindex $at 0] - $x, [lindex $at 1] - $y)} }]]
    puts [format "revision: bit %d, %s and %s at (%.3f, %.3f), %.1f um from the nearest APB register" $bit \
        [[$wired getMaster] getName] [[$partner getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$nearest / $dbu}]]
}

# group members
# the two rows of a group are balanced in width, each led by its tie cell
set counts {}
foreach {kind master} $spare_mix {
    dict incr counts $kind
}
set members {}
set seen {}
foreach {kind master} $spare_mix {
    set name $kind
    if {[dict get $counts $kind] > 1} {
        set name ${kind}_[expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
        dict incr seen $kind
    }
    lappend members [list $name ${master}_ASAP7_75t_$flavour]
}
lappend members [list dff $spare_flop]
set tie ${spare_tie}_ASAP7_75t_$flavour
set tie_width [[master_of $tie] getWidth]
set widths [list $tie_width $tie_width]
set row_of {}
foreach member [lsort -integer -decreasing -index 2 [lmap member $members { list {*}$member [[master_of [lindex $member 1]] getWidth] }]] {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    dict set row_of [lindex $member 0] $row
    lset widths $row [expr {[lindex $widths $row] + [lindex $member 2]}]
}
set rows [lmap row {0 1} { lmap member $members { if {[dict get $row_of [lindex $member 0]] != $row} continue; set member } }]

# group places
# a point of the grid whose nearest free place lies more than half a pitch
# away is inside a macro or a blockage, and gets no group; two groups pulled
# within half a pitch of each other, beside a macro, become one midway
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]
set reach [expr {min($pitch_x, $pitch_y) / 2}]
set targets {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
        set spot [find_spot $widths $x $y $reach]
        if {![llength $spot] || [lindex $spot 2] > $reach} continue
        lassign $spot spot_x spot_y distance
        lappend targets [list x${column}_y${line} [expr {$spot_x + [tcl::mathfunc::max {*}$widths] / 2.0}] \
            [expr {$spot_y + $row_height}] $distance]
    }
}
while 1 {
    set closest {}
    foreach first $targets {
        foreach second $targets {
            if {[lindex $first 0] >= [lindex $second 0]} continue
            set apart [expr {hypot([lindex $first 1] - [lindex $second 1], [lindex $first 2] - [lindex $second 2])}]
            if {$apart < $reach && (![llength $closest] || $apart < [lindex $closest 0])} {
                set closest [list $apart $first $second]
            }
        }
    }
    if {![llength $closest]} break
    lassign $closest apart first second
    set kept [expr {[lindex $first 3] <= [lindex $second 3] ? $first : $second}]
    set merged [list [lindex $kept 0] [expr {([lindex $first 1] + [lindex $second 1]) / 2}] \
        [expr {([lindex $first 2] + [lindex $second 2]) / 2}] [lindex $kept 3]]
    set targets [lsearch -all -inline -not -exact $targets $first]
    set targets [lsearch -all -inline -not -exact $targets $second]
    lappend targets $merged
    puts "spares: [lindex $first 0] and [lindex $second 0] are [format %.1f [expr {$apart / $dbu}]] um apart, one group as [lindex $kept 0]"
}
set targets [lsort -index 0 -dictionary $targets]

# clock domain
# the clock of most registers within half a pitch, or of the nearest one; a
# clock that wins no group takes the group nearest to the middle of its
# registers, so that every domain has a spare flop. The APB registers share
# their corner with the core_clk counters, which outvote them
set registers {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        set clock [clock_of $inst]
        if {$clock ne ""} {
            lappend registers [list {*}[$inst getLocation] $clock]
        }
    }
}
set domain {}
foreach target $targets {
    lassign $target group x y
    set votes {}
    set nearest {}
    foreach register $registers {
        lassign $register register_x register_y clock
        set distance [expr {hypot($register_x - $x, $register_y - $y)}]
        if {$distance <= $reach} {
            dict incr votes $clock
        }
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $clock]
        }
    }
    set votes [lsort -stride 2 -index 1 -integer -decreasing $votes]
    dict set domain $group [expr {[llength $votes] ? [lindex $votes 0] : [lindex $nearest 1]}]
    if {[llength $votes] > 2} {
        puts "spares: group $group has registers of $votes within [format %.1f [expr {$reach / $dbu}]] um"
    }
}
foreach clock [lsort -unique [lmap register $registers { lindex $register 2 }]] {
    if {$clock in [dict values $domain]} continue
    set mine [lsearch -all -inline -index 2 $registers $clock]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap register $mine { lindex $register 0 }]] / double([llength $mine])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap register $mine { lindex $register 1 }]] / double([llength $mine])}]
    set closest [lindex [lsort -real -index 1 [lmap target $targets {
        list [lindex $target 0] [expr {hypot([lindex $target 1] - $middle_x, [lindex $target 2] - $middle_y)}]
    }]] 0]
    dict set domain [lindex $closest 0] $clock
    puts [format "spares: group %s takes %s, %.1f um from the middle of its %d registers" [lindex $closest 0] $clock \
        [expr {[lindex $closest 1] / $dbu}] [llength $mine]]
}

# groups
set record [open $build/$spare_record w]
puts $record "# instance, master, x, y and orientation as fixed in the spares stage, in database units"
set placed {}
set untouchable {}
set cells 0
set area 0
set domains {}
foreach target $targets {
    lassign $target group x y
    set spot [find_spot $widths $x $y $pitch]
    if {![llength $spot]} {
        error "spares: no free place for group $group"
    }
    lassign $spot spot_x spot_y
    set clock [dict get $domain $group]
    dict incr domains $clock
    set clock_net [[$block findBTerm $clock] getNet]
    foreach row {0 1} {
        set y [expr {$spot_y + $row * $row_height}]
        set tie_inst [odb::dbInst_create $block [master_of $tie] spare_${group}_tie_$row]
        set low [odb::dbNet_create $block spare_${group}_low_$row]
        [$tie_inst getFirstOutput] connect $low
        lappend untouchable $tie_inst $low
        put $tie_inst $spot_x $y
        set x [expr {$spot_x + $tie_width}]
        lappend placed $tie_inst
        foreach member [lindex $rows $row] {
            lassign $member name master
            set inst [odb::dbInst_create $block [master_of $master] spare_${group}_$name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            if {![is_flop $inst]} {
                lappend untouchable $inst
            }
            put $inst $x $y
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            lappend placed $inst
            incr cells
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
    }
}
global_connect

# the gates, their tie cells and tie nets are dont_touch once wired; a
# dont_touch flop would stop the tree builder from clocking it (ODB-0370)
foreach object $untouchable {
    $object setDoNotTouch 1
}
foreach inst [concat $fixed $placed] {
    lassign [$inst getLocation] x y
    puts $record "[$inst getName] [[$inst getMaster] getName] $x $y [dict get $orientations [$inst getOrient]]"
}
close $record
odb::dbStringProperty_create $block spare_record $spare_record

puts [format "spares: %d groups on a %.2f x %.2f um grid, %d cells and %d tie cells, %.1f um2 of cells; flops on %s" \
    [llength $targets] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $cells [expr {2 * [llength $targets]}] \
    [expr {double($area) / $dbu / $dbu}] $domains]
check_supply

save_stage spares
