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

# output gate
# each scan output is its chain tail ANDed with scan_en, so that it stays at 0
# outside shift as the rtl drives it; the gate takes the commonest flavour of
# the logic, and stands at the port where its output buffer will go
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|DFF|SDF|ICG|DHL|DLL)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
set flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$flavour]
puts "scan: logic cells by flavour $flavours; output gates are [$gate_master getName]"
set scan_enable [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]

# stitch
# SDFH has only QN, so every flop inverts the shifted data once
set record [open $build/scan_chains_placed.txt w]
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
    if {[$block findNet "scan_out\[$index\]"] ne "NULL"} {
        error "scan: scan_out\[$index\] keeps a driver from synthesis"
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    [pin_of $gate A] connect $previous
    [pin_of $gate B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out\[$index\]"]
    [pin_of $gate Y] connect $gated
    $output connect $gated
    set pin [$output getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts $record "chain $index [lindex $chain_clocks $index] [llength $flops]"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
    puts "scan: chain $index on [lindex $chain_clocks $index], [llength $flops] flops"
}
close $record
global_connect

save_stage scan_stitch
