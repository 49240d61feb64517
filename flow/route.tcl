source [file join [file dirname [info script]] corners.tcl]
set clock_tree_built 1
load_corners cts

set block [ord::get_db_block]
set_dont_use $dont_use

# macro pin edges
# left to itself, the router stacks vias on the pins of the per-warp table
# and runs their wires up the pin edge on M5, where they meet those of the
# next pins and do not close; a strip of M5 kept free over each macro's pin
# edge makes it enter every pin on M4. The strips go again once the routes
# stand
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(0.1 * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok edge y
            break
        }
    }
    set box [$inst getBBox]
    lappend strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        [expr {$edge - $strip}] [$box yMin] [expr {$edge + $strip}] [$box yMax]]
}

# global route
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners

# repair on routed wires, with the hold cells as in the clock tree stage
repair_timing -setup
set before [get_cells *]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin_route
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
report_added_cells $before "hold on global routes"
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners

# global routing stops on overflow, and here the run stops if setup misses
# by more than 5% of the period, where detailed routing would not close it
set period [get_property [get_clocks core_clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -0.05 * $period} {
    error "route: setup misses by [format %.1f [expr {-$worst}]] ps on global routes"
}

# antennas
# the kit's technology LEF states no antenna rules, so the check has
# nothing to find and no repair runs
check_antennas

# detailed route
set route_threads [setting ROUTER_THREADS 8]
set_thread_count $route_threads
puts "detailed route: $route_threads threads"
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_routed_wires
foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
}

save_stage route

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_corners
report_design_area
