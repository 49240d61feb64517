source [file join [file dirname [info script]] config.tcl]
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc put {name x y orientation} {
    place_macro -macro_name $name -location [list [expr {$::core_x + $x}] [expr {$::core_y + $y}]] -orientation $orientation -exact
}

# back-to-back macros stand the M4 spacing of wide metal apart, off the
# site grid: the router's checker marks a narrower gap between their
# obstructions, and a gap that holds a whole site leaves a row piece between
# their blockages
set macro_gap 0.072

# data array, north-west, by the layout's own script; it leaves the
# array's lowest edge in data_bottom and its east edge in data_end
source $data_array_placement

# tag array, south of the data array by the west edge
lassign [size_of fakeregfile_32x46] tag_width tag_height
set tag_pitch [expr {$tag_width + $macro_gap}]
set tag_y [expr {floor(($data_bottom - $macro_halo - $tag_height) / $macro_grid) * $macro_grid}]
set tag_columns [list \
    $channel \
    [expr {$channel + $tag_pitch}] \
    [expr {2 * $channel + 2 * $tag_pitch}] \
    [expr {2 * $channel + 3 * $tag_pitch}]]
set tag_orientations {R0 MY R0 MY}
set way 0
foreach name [macros_of fakeregfile_32x46] {
    put $name [lindex $tag_columns $way] $tag_y [lindex $tag_orientations $way]
    incr way
}
set tag_end [expr {2 * $channel + 4 * $tag_pitch}]

# trainers, on the south edge east of the tags
# the per-warp table faces the lsu side and the inter-warp table the centre;
# where the band under the data array is lower than the tables, they stand
# east of the data array instead
lassign [size_of fakeregfile_128x64] warp_width warp_height
lassign [size_of fakeregfile_64x64] iw_width iw_height
set warp_pitch [expr {$warp_width + $macro_gap}]
set trainer_x [expr {$tag_end + $channel}]
if {max($warp_height, $iw_height) + $macro_halo > $data_bottom} {
    set trainer_x [expr {max($trainer_x, $data_end + $channel)}]
}
put [lindex [macros_of fakeregfile_128x64] 0] $trainer_x 0 R0
put [lindex [macros_of fakeregfile_64x64] 0] [expr {$trainer_x + $warp_pitch}] 0 MY

# halos and narrow channels
# a gap under the least channel width gets rows too short for a tap, so a
# blockage keeps it for routing only
proc side_gaps {inst} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set left [$core xMin]
    set right [$core xMax]
    set below [$core yMin]
    set above [$core yMax]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        lassign [list [$near xMin] [$near yMin] [$near xMax] [$near yMax]] u0 v0 u1 v1
        if {$v0 < $y1 && $v1 > $y0} {
            if {$u1 <= $x0 && $u1 > $left} { set left $u1 }
            if {$u0 >= $x1 && $u0 < $right} { set right $u0 }
        }
        if {$u0 < $x1 && $u1 > $x0} {
            if {$v1 <= $y0 && $v1 > $below} { set below $v1 }
            if {$v0 >= $y1 && $v0 < $above} { set above $v0 }
        }
    }
    list [expr {$x0 - $left}] [expr {$y0 - $below}] [expr {$right - $x1}] [expr {$above - $y1}]
}

set halo [expr {round($macro_halo * $dbu)}]
set limit [expr {round($min_channel * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $halo $halo $halo $halo
    lassign [side_gaps $inst] left below right above
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
    if {$left > $halo && $left < $limit} {
        odb::dbBlockage_create $block [expr {$x0 - $left}] $y0 $x0 $y1
    }
    if {$below > $halo && $below < $limit} {
        odb::dbBlockage_create $block $x0 [expr {$y0 - $below}] $x1 $y0
    }
    if {$right > $halo && $right < $limit} {
        odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $right}] $y1
    }
    if {$above > $halo && $above < $limit} {
        odb::dbBlockage_create $block $x0 $y1 $x1 [expr {$y1 + $above}]
    }
}

save_stage macros
