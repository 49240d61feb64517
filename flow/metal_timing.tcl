# setup and hold of the design and of the paths through the changed nets at
# SS, TT and FF, on wires extracted as the ECO stage extracts them; one mode
# a session, since constraints once read stay
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] metal_wires.tcl]

set db_file $::env(TIMING_DB)
set label $::env(TIMING_LABEL)
set mode [setting TIMING_MODE func]
set nets [read_names $::env(TIMING_NETS)]
if {$mode eq "shift"} {
    set sdc_file $shift_sdc_file
}

# load_corners reads NAME.odb from the build folder, which is pointed at the
# database for the load only
set out $build
set build [file dirname [file normalize $db_file]]
set clock_tree_built 1
load_corners [file rootname [file tail $db_file]] {slow typical fast}
set build $out

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${label}_$mode.spef
read_spef $build/${label}_$mode.spef
read_constraints

proc worst_path {delay scene args} {
    lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack {*}$args] 0
}

set lines {}
foreach scene {slow typical fast} corner {SS TT FF} {
    foreach delay {max min} check {setup hold} {
        set path [worst_path $delay $scene]
        lappend lines [join [list $label $mode $corner $check design [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
        foreach name $nets {
            set net [get_nets -quiet $name]
            if {![llength $net]} continue
            set path [worst_path $delay $scene -through $net]
            if {$path eq ""} {
                lappend lines [join [list $label $mode $corner $check $name none] "\t"]
                continue
            }
            lappend lines [join [list $label $mode $corner $check $name [format %.1f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
        }
    }
}
write_lines $build/timing_${label}_$mode.tsv $lines
puts [join $lines "\n"]
