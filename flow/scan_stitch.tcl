source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] netlist.tcl]
load_stage spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by clock, in snake order over bands of the core
# every band runs the other way from the one below it, so that each chain
# is a run of neighbouring flops
set band [expr {round($scan_band * $dbu)}]
foreach clock [lsort -unique $chain_clocks] {
    set ordered($clock) {}
}
set keyed {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_of $inst]
    if {![info exists ordered($clock)]} {
        error "scan: [$inst getName] is clocked by '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $clock $row $along $inst]
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered([lindex $entry 0]) [lindex $entry 3]
}

# split each clock's flops into its chains
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set indexes [lsearch -all $chain_clocks $clock]
    set size [expr {([llength $ordered($clock)] + [llength $indexes] - 1) / [llength $indexes]}]
    set start 0
    foreach index $indexes {
        dict set chains $index [lrange $ordered($clock) $start [expr {$start + $size - 1}]]
        incr start $size
    }
}

# the tie and buffers that held a scan output low until now
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_repeater $inst] && ![regexp {^TIE} [[$inst getMaster] getName]]} return
        set input [$inst getFirstInput]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            remove_unloaded $upstream
        }
    }
    odb::dbNet_destroy $net
}

# stitch
# SDFH has only QN, so every flop inverts the shifted data once
set record [open $build/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $index]
    set input [$block findBTerm "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $previous
    }
    foreach inst $flops {
        [pin_of $inst SI] connect $previous
        set previous [[pin_of $inst QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [pin_of $inst QN] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    remove_unloaded $tied
    $output connect $previous
    puts $record "chain $index [lindex $chain_clocks $index] [llength $flops]"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
    puts "scan: chain $index on [lindex $chain_clocks $index], [llength $flops] flops"
}
close $record

save_stage scan_stitch
