source [file join [file dirname [info script]] config.tcl]
load_stage setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_allowance [expr {$scan_allowance + $twin_area - $area}]
        incr flops
    }
}

# outline
# fixed in the settings, the base's at RTL freeze; the utilization that this
# netlist gives on it is printed, to show the margin
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set taps_per_row [expr {2 * 3 + ceil($core_width / (2 * $tap_distance))}]
set tap_allowance [expr {$core_height / $row_height * $taps_per_row * $tap_area}]
set utilization [expr {($cell_area + $scan_allowance + $tap_allowance + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, %d flops adding %.1f um2 of scan, taps %.1f um2, macros %.1f um2" \
    $cell_area $flops $scan_allowance $tap_allowance $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilized after the scan swap" \
    $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
