source [file join [file dirname [info script]] config.tcl]
load_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc names {ports} {
    lmap port $ports { get_name $port }
}

proc extent {master} {
    set low 1e9
    set high -1e9
    set left 1e9
    set right -1e9
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set left [expr {min($left, double([$box xMin]) / $dbu)}]
        set low [expr {min($low, double([$box yMin]) / $dbu)}]
        set right [expr {max($right, double([$box xMax]) / $dbu)}]
        set high [expr {max($high, double([$box yMax]) / $dbu)}]
    }
    list $left $low $right $high
}
lassign [extent fakeram_256x64] data_left data_bottom data_right data_top
lassign [extent fakeregfile_32x46] tag_left tag_bottom tag_right tag_top

# west: l1 fill beside the data array, probes beside the tags, lsu below
set probe_low [expr {$tag_bottom + ($tag_top - $tag_bottom) / 2}]
set_io_pin_constraint -pin_names [names [get_ports l1_fill_*]] -region left:$data_bottom-$die_height
set_io_pin_constraint -pin_names [names [get_ports {l1_probe_* l1_missq_count*}]] -region left:$probe_low-$data_bottom
set_io_pin_constraint -pin_names [names [get_ports lsu_*]] -region left:0-$probe_low

# north: l2 fill over the data array, requests east of it
set_io_pin_constraint -pin_names [names [get_ports l2_fill_*]] -region top:0-$data_right
set_io_pin_constraint -pin_names [names [get_ports l2_req_*]] -region top:$data_right-$die_width

# south: scan, then clocks and resets, then apb
set scan_end [expr {0.3 * $die_width}]
set clock_end [expr {0.45 * $die_width}]
set_io_pin_constraint -pin_names [names [get_ports scan_*]] -region bottom:0-$scan_end
set_io_pin_constraint -pin_names [names [get_ports {core_clk apb_clk core_rst_n apb_rst_n}]] -region bottom:$scan_end-$clock_end
set_io_pin_constraint -pin_names [names [get_ports apb_p*]] -region bottom:$clock_end-$die_width

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

save_stage pins
