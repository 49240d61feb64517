# pins of the compact outline
# every port keeps the base's edge, layer and shape, and each edge keeps the
# base's order; only the places along the edge move. Each group of pins is
# spread over the span that its logic takes in this floorplan, in the
# proportions that the base gives it, and then put on a track of its layer
source [file join $root flow pin_places.tcl]
set base_places $pin_places

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# the base's die, from its core and margins
set base_width [expr {round((181.440 + 2 * $core_margin_x) * $dbu)}]
set base_height [expr {round((120.960 + 2 * $core_margin_y) * $dbu)}]

proc extent_of {master} {
    set left 1e12
    set low 1e12
    set right -1e12
    set high -1e12
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin])}]
        set low [expr {min($low, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set high [expr {max($high, [$box yMax])}]
    }
    list $left $low $right $high
}
lassign [extent_of fakeram_256x64] data_left data_bottom data_right data_top

proc group_of {name} {
    foreach {prefix group} {l1_fill_ fill lsu_ lower l1_probe_ lower l1_missq_ lower l2_fill_ fill l2_req_ request} {
        if {[string match $prefix* $name]} {
            return $group
        }
    }
    return all
}

# pins by edge and group, with the base's centre along the edge
set members [dict create]
foreach place $base_places {
    lassign $place name layer x1 y1 x2 y2
    if {$x1 == 0} {
        set edge west
        set along [expr {($y1 + $y2) / 2.0}]
    } elseif {$y1 == 0} {
        set edge south
        set along [expr {($x1 + $x2) / 2.0}]
    } elseif {$y2 == $base_height} {
        set edge north
        set along [expr {($x1 + $x2) / 2.0}]
    } else {
        error "pins: base pin $name lies on no west, north or south edge"
    }
    dict lappend members "$edge [group_of $name]" [list $along $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# spans in this floorplan
# west: the L1 fill pins beside the data cluster, one track pitch clear of
# its ends, and the LSU and probe pins in the band under it, as in the base.
# North: the L2 fill pins over the cluster and the requests east of it,
# whose cluster stands where the base's does, so they keep the base's spans.
# South: scan, clocks, resets and APB in the base's proportions of the edge
set margin [expr {round(1.0 * $dbu)}]
set spans [dict create \
    "west fill" [list [expr {$data_bottom + $margin}] [expr {$data_top - $margin}]] \
    "west lower" [list [expr {round(2.0 * $dbu)}] [expr {$data_bottom - $margin}]] \
    "north fill" keep \
    "north request" keep \
    "south all" [list [expr {round(2.0 * $dbu)}] [expr {$die_width - round(2.0 * $dbu)}]]]

# tracks: offset and pitch across the edge, in database units
set tracks [dict create M4 {12 48} M6 {16 64} M5 {12 48} M7 {16 64}]

proc on_track {value layer direction} {
    lassign [dict get $::tracks $layer] offset pitch
    set index [expr {int(ceil(($value - $offset) / double($pitch)))}]
    if {$direction < 0} {
        set index [expr {int(floor(($value - $offset) / double($pitch)))}]
    }
    expr {$offset + $index * $pitch}
}

set pin_places {}
foreach key [dict keys $members] {
    lassign $key edge group
    set pins [lsort -real -index 0 [dict get $members $key]]
    set base_low [lindex $pins 0 0]
    set base_high [lindex $pins end 0]
    set span [dict get $spans $key]
    if {$span eq "keep"} {
        set span [list $base_low $base_high]
    }
    lassign $span low high
    set scale [expr {($high - $low) / double($base_high - $base_low)}]

    # each pin at least one track past the last pin of its layer and past
    # the last pin of the edge, so that the order holds after snapping
    set last_any -1
    set last [dict create M4 -1e12 M6 -1e12 M5 -1e12 M7 -1e12]
    foreach pin $pins {
        lassign $pin along name layer width height
        set pitch [lindex [dict get $tracks $layer] 1]
        set want [expr {$low + ($along - $base_low) * $scale}]
        set want [expr {max($want, [dict get $last $layer] + 2 * $pitch, $last_any + 1)}]
        set centre [on_track $want $layer 1]
        dict set last $layer $centre
        set last_any $centre
        if {$centre > $high + $margin} {
            error "pins: $edge $group pins run past their span at $name"
        }
        if {$edge eq "west"} {
            set half [expr {$height / 2}]
            lappend pin_places [list $name $layer 0 [expr {$centre - $half}] $width [expr {$centre + $half}]]
        } elseif {$edge eq "south"} {
            set half [expr {$width / 2}]
            lappend pin_places [list $name $layer [expr {$centre - $half}] 0 [expr {$centre + $half}] $height]
        } else {
            set half [expr {$width / 2}]
            lappend pin_places [list $name $layer [expr {$centre - $half}] [expr {$die_height - $height}] \
                [expr {$centre + $half}] $die_height]
        }
    }
    puts [format "pins: %s %s, %d pins over %.2f to %.2f um" $edge $group [llength $pins] \
        [expr {double($low) / $dbu}] [expr {double($last_any) / $dbu}]]
}
