source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# a layout at the fast corner, on placement estimates, global-route estimates
# or an extraction (HOLD_PARASITICS: placement, global_route or a SPEF file)
foreach file $fast_liberty_files {
    read_liberty $file
}
read_db $env(HOLD_DB)
set parasitics $env(HOLD_PARASITICS)
set clock_tree_built 1
if {$parasitics in {placement global_route}} {
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_constraints
    if {$parasitics eq "global_route"} {
        global_route
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
} else {
    read_spef $parasitics
}
read_constraints
set out $env(HOLD_OUT)
file mkdir $out

# every driver with a load must carry parasitics in an extraction, or it is
# of another layout; placement estimates leave the tie nets bare
set block [ord::get_db_block]
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set said [utl::teeStringEnd]
set bare {}
foreach line [split $said "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net NULL
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend bare $name
            break
        }
    }
}
if {[llength $bare] && $parasitics ni {placement global_route}} {
    error "hold cells: [llength $bare] loaded drivers have no parasitics from $parasitics, such as [lrange $bare 0 4]"
}

proc is_hold_cell {inst} {
    expr {[regexp {^HB\dxp67_} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# pins and output ports below a net, through repeaters and hold cells
proc sinks_below {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[sinks_below [[$inst getFirstOutput] getNet]]
        } else {
            lappend found "[pin_name $iterm]@[[$inst getMaster] getName]"
        }
    }
    return $found
}

# the pin or port that drives a net, through repeaters and hold cells, with
# the nets and hold cells passed on the way
proc source_above {net} {
    set nets [list $net]
    set holds 0
    set repeaters 0
    while 1 {
        set driver [driver_of $net]
        if {![llength $driver]} {
            return [list "" $nets $repeaters $holds]
        }
        lassign $driver kind what
        if {$kind eq "port"} {
            return [list "port:$what" $nets $repeaters $holds]
        }
        set inst [$what getInst]
        if {![is_repeater $inst]} {
            return [list [pin_name $what] $nets $repeaters $holds]
        }
        incr repeaters
        incr holds [is_hold_cell $inst]
        set net [[$inst getFirstInput] getNet]
        lappend nets $net
    }
}

# cells from the clock port down to a register's clock pin
proc clock_path {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        lassign [driver_of $net] kind what
        if {$kind ne "pin"} break
        set cell [$what getInst]
        set cells [linsert $cells 0 [$cell getName]]
        set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? [$cell findITerm CLK] : [$cell getFirstInput]}]
        set net [$input getNet]
    }
    return $cells
}

proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold cells: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# a path's end as port:NAME or PIN@MASTER
proc end_name {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port:$name"
    }
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        error "hold cells: no instance holds $name"
    }
    return "$name@[[$inst getMaster] getName]"
}

# slack of the worst hold path, its endpoint and the delay of the hold cells on it
proc hold_path {args} {
    set path [lindex [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    set delay 0.0
    set cells 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set full [get_full_name $pin]
        set slash [string last / $full]
        if {$previous ne "" && $slash > 0 && [get_property $pin direction] eq "output"} {
            set inst [[ord::get_db_block] findInst [string range $full 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL" && [is_hold_cell $inst]} {
                set delay [expr {$delay + $arrival - $previous}]
                incr cells
            }
        }
        set previous $arrival
    }
    list [end_name [get_property $path endpoint]] [get_property $path slack] $delay $cells \
        [end_name [get_property $path startpoint]]
}

# worst hold slack of every endpoint
set table [open $out/endpoints.tsv w]
puts $table "endpoint\tslack_ps"
set ends 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
    puts $table "[end_name [get_property $path endpoint]]\t[get_property $path slack]"
    incr ends
}
close $table
if {!$ends} {
    error "hold cells: no endpoint is timed"
}
puts "endpoints: $ends"

# hold cells
set table [open $out/hold_cells.tsv w]
puts $table "cell\tmaster\tsource\tsinks\tendpoint\tslack_ps\thold_delay_ps\thold_cells_on_path\tstartpoint"
set count 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    incr count
    set name [$inst getName]
    set sinks [sinks_below [[$inst getFirstOutput] getNet]]
    set source [lindex [source_above [[$inst getFirstInput] getNet]] 0]
    set path [hold_path -through [get_pins $name/[[[$inst getFirstOutput] getMTerm] getName]]]
    if {![llength $path]} {
        set path {- - - - -}
    }
    puts $table [join [list $name [[$inst getMaster] getName] $source [join $sinks ,] {*}$path] \t]
}
close $table
puts "hold cells: $count"

# scan links, each scan input and scan output port back to what drives it
set arrivals {}
proc clock_arrival_of {inst} {
    global arrivals
    set name [$inst getName]
    if {![dict exists $arrivals $name]} {
        dict set arrivals $name [arrival [get_pins $name/CLK]]
    }
    dict get $arrivals $name
}
proc wire_length {nets} {
    set total 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr total [$wire getLength]
        }
    }
    expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc pin_xy {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] ok x y
    list $x $y
}

set table [open $out/scan_links.tsv w]
puts $table [join {capture launch repeaters hold_cells launch_leaf capture_leaf shared_levels launch_levels capture_levels \
    skew_ps distance_um wire_um slack_ps hold_delay_ps} \t]
set dbu [$block getDbUnitsPerMicron]
set links 0
set captures {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend captures [list [$inst getName] [$inst findITerm SI] [get_pins [$inst getName]/SI] $inst]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lappend captures [list "port:[$bterm getName]" $bterm [get_ports [$bterm getName]] ""]
    }
}
foreach capture $captures {
    lassign $capture name object pin capture_inst
    lassign [source_above [$object getNet]] source nets repeaters holds

    # a scan output's link runs from the chain tail into its gate with scan_en
    if {[string match port:scan_out* $name] && [string match scan_out_gate_*/Y $source]} {
        set gate [$block findInst [file dirname $source]]
        lassign [source_above [[$gate findITerm A] getNet]] source more more_repeaters more_holds
        lappend nets {*}$more
        incr repeaters $more_repeaters
        incr holds $more_holds
    }
    if {$source eq ""} {
        error "scan links: nothing drives $name"
    }
    set launch_inst ""
    if {[string match port:* $source]} {
        set launch $source
        set launch_object [$block findBTerm [string range $source 5 end]]
    } else {
        set launch [file dirname $source]
        set launch_inst [$block findInst $launch]
        set launch_object [$launch_inst findITerm [file tail $source]]
    }
    lassign [pin_xy $launch_object] x0 y0
    lassign [pin_xy $object] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set levels {- - - - - -}
    if {$launch_inst ne "" && $capture_inst ne ""} {
        set launch_path [clock_path $launch_inst]
        set capture_path [clock_path $capture_inst]
        set shared 0
        foreach a $launch_path b $capture_path {
            if {$a ne $b} break
            incr shared
        }
        set skew [expr {[clock_arrival_of $capture_inst] - [clock_arrival_of $launch_inst]}]
        set levels [list [lindex $launch_path end] [lindex $capture_path end] $shared [llength $launch_path] \
            [llength $capture_path] [format %.2f $skew]]
    }
    set path [hold_path -to $pin]
    if {![llength $path]} {
        set path {- - - - -}
    }
    lassign $path endpoint slack delay
    puts $table [join [list $name $launch $repeaters $holds {*}$levels [format %.3f $distance] \
        [format %.3f [wire_length $nets]] $slack $delay] \t]
    incr links
}
close $table
puts "scan links: $links"
