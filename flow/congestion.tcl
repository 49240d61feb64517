# global route of the placed design, to judge a floorplan before the clock
# tree: the router's usage and overflow by layer, and the gcells over capacity
source [file join [file dirname [info script]] config.tcl]
load_stage detail_place

global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose
