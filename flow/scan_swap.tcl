source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] netlist.tcl]
load_stage grid

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# synchronizers stay plain flops and off the chains
lassign [synchronizer_stages $asynchronous_ports] first_stages second_stages
set keep [concat $first_stages $second_stages]
set record [open $build/synchronizers.txt w]
foreach inst $first_stages {
    puts $record "first [$inst getName] [clock_of $inst]"
}
foreach inst $second_stages {
    puts $record "second [$inst getName] [clock_of $inst]"
}
close $record
puts "scan: [llength $first_stages] synchronizer first stages, [llength $second_stages] second stages kept"

# mux-D swap
set swapped 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $keep} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "scan: no scan twin for [$inst getName] ($master)"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [pin_of $scan [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [pin_of $scan SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

save_stage scan_swap
