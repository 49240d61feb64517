source [file join [file dirname [info script]] config.tcl]
load_stage pins

# rows under the routing-only gaps
proc cut_rows_under {box} {
    set block [ord::get_db_block]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach row [$block getRows] {
        set extent [$row getBBox]
        if {[$extent yMax] <= $y0 || [$extent yMin] >= $y1} continue
        if {[$extent xMax] <= $x0 || [$extent xMin] >= $x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set last [$extent xMax]
        odb::dbRow_destroy $row
        set before [expr {($x0 - $origin_x) / $step}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orient HORIZONTAL $before $step
        }
        set start [expr {$origin_x + (($x1 - $origin_x + $step - 1) / $step) * $step}]
        set after [expr {($last - $start) / $step}]
        if {$after > 0} {
            odb::dbRow_create $block ${name}_b $site $start $origin_y $orient HORIZONTAL $after $step
        }
    }
}
foreach blockage [[ord::get_db_block] getBlockages] {
    cut_rows_under [$blockage getBBox]
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage taps
