source [file join $root flow netlist.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc to_dbu {value} {
    expr {round($value * $::dbu)}
}

# a fence for a group of cells, beside an edge: the box stands on the given
# side of x and is as wide as the group's area at the guides' density needs.
# The router's placer keeps every other cell out of a region, so each box
# holds its group alone and is kept narrow
proc guide {name members x side y0 y1} {
    if {![llength $members]} {
        error "guides: $name has no members"
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    set width [expr {ceil($area / $::guide_density / ($y1 - $y0) / $::site_width) * $::site_width}]
    if {$side eq "west"} {
        set x0 [expr {$x - $width}]
        set x1 $x
    } else {
        set x0 $x
        set x1 [expr {$x + $width}]
    }
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "guides: %-14s %4d cells, %6.1f um2 in %.2f %.2f %.2f %.2f" $name [llength $members] $area $x0 $y0 $x1 $y1]
}

# data array registers by macro, and the output and tag array cells, in one
# pass; the database spells each bracket with a backslash before it
set by_macro [dict create]
set outputs {}
set tag_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_data_array\.(north|skid|near)_data\\\[(\d+)\\\]} $name -> register bit]} {
        dict lappend by_macro [expr {$bit / 64}] $inst
    } elseif {[string match {u_data_array.l1_fill_data\\\[*} $name]} {
        lappend outputs $inst
    } elseif {[string match u_tag_array.* $name] && [is_flop $inst]} {
        lappend tag_cells $inst
    }
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# data registers beside their macro's pins
# each macro's north, skid and read registers of its 64 bits stand against
# the halo on the side of its pins, over the macro's height. The pins are on
# the west edge of an unmirrored macro and on the east edge of a mirrored one
set lowest_data $core_y1
set highest_data $core_y0
for {set macro 0} {$macro < 8} {incr macro} {
    set inst [$block findInst "u_data_array.g_macro\[$macro\].u_data.u_macro"]
    if {$inst eq "NULL"} {
        error "guides: data macro $macro is missing"
    }
    set box [$inst getBBox]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    set lowest_data [expr {min($lowest_data, $y0)}]
    set highest_data [expr {max($highest_data, $y1)}]
    if {[$inst getOrient] eq "R0"} {
        guide data_$macro [dict get $by_macro $macro] [expr {[microns [$box xMin]] - $macro_halo}] west $y0 $y1
    } else {
        guide data_$macro [dict get $by_macro $macro] [expr {[microns [$box xMax]] + $macro_halo}] east $y0 $y1
    }
}

# output registers by the west pins
guide l1_fill_data $outputs $core_x0 east $lowest_data $highest_data

# tag array registers in the band, east of the last tag macro, whose read
# pins face them
set tags_east $core_x0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set tags_east [expr {max($tags_east, [microns [[$inst getBBox] xMax]] + $macro_halo)}]
    }
}
guide tags $tag_cells $tags_east east $core_y0 [expr {$lowest_data - $macro_halo}]
