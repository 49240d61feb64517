source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# a layout at one corner, on an extraction or on global routes (TRACE_PARASITICS);
# the repair pads hold at every corner, so a cell that FF does not need is SS's
set corner [setting TRACE_CORNER fast]
if {$corner ni {slow fast}} {
    error "hold trace: TRACE_CORNER is slow or fast, not $corner"
}
foreach file [expr {$corner eq "slow" ? $liberty_files : $fast_liberty_files}] {
    read_liberty $file
}
read_db $env(TRACE_DB)
set parasitics $env(TRACE_PARASITICS)
set clock_tree_built 1
if {$parasitics eq "global_route"} {
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_constraints
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}
read_constraints
set out $env(TRACE_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# an extraction of another layout leaves loaded drivers bare
set said ""
if {$parasitics ne "global_route"} {
    with_output_to_variable said { report_parasitic_annotation -report_unannotated }
}
set bare 0
foreach line [split $said "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
        incr bare [$sink isInputSignal]
    }
}
if {$bare} {
    error "hold trace: $bare loads hang on drivers that $parasitics does not annotate"
}

proc is_hold_cell {inst} {
    expr {[regexp {^HB\dxp67_} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

# early and late clock arrival at a pin
proc arrival {name} {
    with_output_to_variable text { report_arrival -digits 3 [get_pins [string map {[ \\[ ] \\]} $name]] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold trace: no clock arrival at $name"
    }
    list $early $late
}

# cells from the clock port down to a clock pin, the leaf last
proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while 1 {
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} break
        set cell [$what getInst]
        set cells [linsert $cells 0 $cell]
        set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [$cell getFirstInput]}]
        set net [$input getNet]
    }
    return $cells
}

# leaf, cells and arrival of a clock pin
set clocks {}
proc clock_of_pin {name} {
    global clocks block
    if {![dict exists $clocks $name]} {
        set inst [$block findInst [file dirname $name]]
        set cells [clock_cells [$inst findITerm [file tail $name]]]
        dict set clocks $name [list [[lindex $cells end] getName] $cells {*}[arrival $name]]
    }
    dict get $clocks $name
}

# the spread of late over early where two clock paths part, which the
# timer gives back on a hold check
proc common_pessimism {launch capture} {
    set shared 0
    foreach a $launch b $capture {
        if {$a ne $b} break
        incr shared
    }
    if {!$shared} {
        return [list 0 0.0]
    }
    set cell [lindex $launch [expr {$shared - 1}]]
    lassign [arrival "[$cell getName]/[[[$cell getFirstOutput] getMTerm] getName]"] early late
    list $shared [expr {$late - $early}]
}

proc clock_pin_of {name} {
    global block
    set inst [$block findInst [file dirname $name]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk})} {
            return "[file dirname $name]/[[$iterm getMTerm] getName]"
        }
    }
    error "hold trace: [file dirname $name] has no clock pin"
}

proc xy_of {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getAvgXY] ok x y
    list $x $y
}

# the register that the port budgets count from, as the constraints picked it
with_output_to_variable text { report_checks -path_delay min -from [get_ports {lsu_addr[0]}] -format full_clock_expanded }
if {![regexp {(\S+) \(\S+\)\n[^\n]*input external delay} $text -> reference]} {
    error "hold trace: no reference register in the hold path from lsu_addr\[0\]"
}
set mean [mean_clock_arrival core_clk]

# launch, capture, their clocks and distance, and the hold cells of a path
proc trace {path} {
    global reference dbu block
    set points [get_property $path points]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set output [get_full_name [get_property [lindex $points 0] pin]]
    set port_in [expr {[string first / $start] < 0}]
    set launch_clock [expr {$port_in ? $reference : [clock_pin_of $start]}]
    set capture_clock [expr {[string first / $end] < 0 ? $reference : [get_full_name [get_property $path endpoint_clock_pin]]}]
    lassign [clock_of_pin $launch_clock] launch_leaf launch_cells launch_early launch_late
    lassign [clock_of_pin $capture_clock] capture_leaf capture_cells capture_early capture_late
    lassign [common_pessimism $launch_cells $capture_cells] shared pessimism

    # the timer takes no common-path credit on an input delay with a reference pin
    if {$port_in} {
        set pessimism 0.0
    }
    set launch_at [expr {($launch_early + $launch_late) / 2}]
    set capture_at [expr {($capture_early + $capture_late) / 2}]
    lassign [xy_of $output] x0 y0
    lassign [xy_of $end] x1 y1

    set cells 0
    set delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set at [get_property $point arrival]
        set name [get_full_name $pin]
        if {$previous ne "" && [string first / $name] > 0 && [get_property $pin direction] eq "output"
            && [is_hold_cell [$block findInst [file dirname $name]]]} {
            set delay [expr {$delay + $at - $previous}]
            incr cells
        }
        set previous $at
    }
    list [expr {$port_in ? "port:$start" : $start}] [expr {[string first / $end] < 0 ? "port:$end" : $end}] \
        $launch_leaf $capture_leaf $shared [format %.2f $launch_at] [format %.2f $capture_at] \
        [format %.2f [expr {$capture_at - $launch_at}]] [format %.2f [expr {$capture_late - $launch_early - $pessimism}]] \
        [format %.3f [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]] [format %.2f [get_property $path slack]] \
        $cells [format %.2f $delay]
}

set columns {launch capture launch_leaf capture_leaf shared_levels launch_arrival_ps capture_arrival_ps skew_ps
    hold_skew_ps distance_um slack_ps hold_cells_on_path hold_delay_ps}

# worst hold path through each hold cell
set table [open $out/hold_paths.tsv w]
puts $table [join [list cell {*}$columns] \t]
set count 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set name [$inst getName]
    set pin [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]
    set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        error "hold trace: no hold path runs through $name"
    }
    puts $table [join [list $name {*}[trace $path]] \t]
    incr count
}
close $table
puts "hold cells: $count"

# worst hold path into every endpoint
set table [open $out/endpoints.tsv w]
puts $table [join $columns \t]
set ends 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} continue
    puts $table [join [trace $path] \t]
    incr ends
}
close $table
puts "endpoints: $ends"

# registers of the lsu_addr ports and the reference of the port budgets
proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found [list [$bterm getName] $inst]
                } elseif {[is_repeater $inst]} {
                    lappend pending [[$inst getFirstOutput] getNet]
                }
            }
        }
    }
    return $found
}

set table [open $out/port_registers.tsv w]
puts $table [join {port register leaf shared_levels arrival_ps early_ps late_ps lead_ps} \t]
lassign [clock_of_pin $reference] reference_leaf reference_cells
set registers [port_registers lsu_addr*]
foreach entry $registers {
    lassign $entry port inst
    lassign [clock_of_pin [$inst getName]/CLK] leaf cells early late
    set at [expr {($early + $late) / 2}]
    puts $table [join [list $port [string map {\\ ""} [$inst getName]] $leaf [lindex [common_pessimism $reference_cells $cells] 0] \
        [format %.2f $at] $early $late [format %.2f [expr {$mean - $at}]]] \t]
}
close $table
if {![llength $registers]} {
    error "hold trace: no register captures an lsu_addr port"
}

set table [open $out/reference.tsv w]
puts $table [join {reference leaf levels arrival_ps mean_arrival_ps} \t]
lassign [clock_of_pin $reference] leaf cells early late
puts $table [join [list $reference $leaf [llength $cells] [format %.2f [expr {($early + $late) / 2}]] [format %.2f $mean]] \t]
close $table
puts "lsu_addr registers: [llength $registers]"

# clock gates and the tree cells above them
set table [open $out/clock_gates.tsv w]
puts $table [join {gate levels tree early_ps late_ps} \t]
set gates 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set cells [clock_cells [$inst findITerm CLK]]
    set tree [join [lmap cell $cells { $cell getName }] ,]
    lassign [arrival [$inst getName]/GCLK] early late
    puts $table [join [list [string map {\\ ""} [$inst getName]] [llength $cells] $tree $early $late] \t]
    incr gates
}
close $table
puts "clock gates: $gates"
