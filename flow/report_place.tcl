source [file join [file dirname [info script]] config.tcl]
load_stage detail_place

estimate_parasitics -placement

# setup and hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

puts "worst paths"
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
    puts [format "%9.1f  %s -> %s" {*}$path]
}

# area and threshold voltage
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "slvt: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# congestion
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $build/congestion.rpt
