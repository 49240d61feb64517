# wiring of single nets for the metal change: a wire as a list of encoder
# steps, which moves it between sessions exactly, its shapes by layer, and
# its conversion to special wiring, which holds it while other nets route

# opcodes of the wire decoder
array set wire_step_names {
    0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA
    8 RECT 9 ITERM 10 BTERM 11 RULE 12 END
}

proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {1} {
        set step $::wire_step_names([$decoder next])
        switch -- $step {
            PATH {
                lappend steps [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            JUNCTION - SHORT - VWIRE {
                lappend steps [list $step [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            POINT { lappend steps [list POINT {*}[$decoder getPoint]] }
            POINT_EXT { lappend steps [list POINT_EXT {*}[$decoder getPoint_ext]] }
            TECH_VIA { lappend steps [list TECH_VIA [[$decoder getTechVia] getName]] }
            VIA { lappend steps [list VIA [[$decoder getVia] getName]] }
            RECT { lappend steps [list RECT {*}[$decoder getRect]] }
            ITERM { lappend steps [list ITERM [[$decoder getITerm] getName]] }
            BTERM { lappend steps [list BTERM [[$decoder getBTerm] getName]] }
            RULE { lappend steps [list RULE [[[$decoder getRule] getNonDefaultRule] getName]] }
            END { break }
        }
    }
    return $steps
}

# a new wire from steps; a rule follows its path in the decoder's order but
# goes with the path to the encoder, and junctions keep the decoder's
# numbers, which hold because the steps are encoded in the same order
proc encode_wire {net steps} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        set step [lindex $steps $index]
        set kind [lindex $step 0]
        if {$kind in {PATH JUNCTION SHORT VWIRE}} {
            set layer [$tech findLayer [lindex $step end-1]]
            set type [lindex $step end]
            set rule {}
            set next [lindex $steps [expr {$index + 1}]]
            if {[lindex $next 0] eq "RULE"} {
                set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule $layer]
                incr index
            }
            switch -- $kind {
                PATH { $encoder newPath $layer $type {*}$rule }
                JUNCTION { $encoder newPath [lindex $step 1] $type {*}$rule }
                SHORT { $encoder newPathShort [lindex $step 1] $layer $type {*}$rule }
                VWIRE { $encoder newPathVirtualWire [lindex $step 1] $layer $type {*}$rule }
            }
            continue
        }
        switch -- $kind {
            POINT { $encoder addPoint [lindex $step 1] [lindex $step 2] }
            POINT_EXT { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
            TECH_VIA {
                set via [$tech findVia [lindex $step 1]]
                if {$via eq "NULL"} {
                    error "wire of [$net getName]: no via [lindex $step 1] in the technology"
                }
                $encoder addTechVia $via
            }
            VIA {
                set via [$block findVia [lindex $step 1]]
                if {$via eq "NULL"} {
                    error "wire of [$net getName]: no via [lindex $step 1] in the design"
                }
                $encoder addVia $via
            }
            RECT { $encoder addRect {*}[lrange $step 1 4] }
            ITERM { $encoder addITerm [$block findITerm [lindex $step 1]] }
            BTERM { $encoder addBTerm [$block findBTerm [lindex $step 1]] }
            default { error "wire of [$net getName]: unknown step $kind" }
        }
    }
    $encoder end
}

# every shape of a net's wire, vias taken apart into their layers, as
# {layer xmin ymin xmax ymax}
proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $shapes
}

# a net's wire becomes special wiring of the same shapes, which the routers
# treat as fixed metal of that net
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# faults of the routed nets: markers, opens, nets left without wire and
# wire outside the signal layers
proc route_faults {block changed marker_report} {
    set faults {}
    if {![file exists $marker_report]} {
        lappend faults "no marker report"
    } elseif {[file size $marker_report]} {
        lappend faults "the router left markers, listed in $marker_report"
    }
    set wiring_faults [check_routed_wires]
    if {$wiring_faults} {
        lappend faults "$wiring_faults wiring faults (opens, dead ends or loops)"
    }
    set allowed {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
    foreach name $changed {
        set net [$block findNet $name]
        set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
        if {[$net getWire] eq "NULL"} {
            if {$pins > 1} {
                lappend faults "$name has $pins pins and no wire"
            }
            continue
        }
        foreach layer [lsort -unique [lmap shape [net_shapes $net] { lindex $shape 0 }]] {
            if {$layer ni $allowed} {
                lappend faults "$name has wire on $layer"
            }
        }
    }
    return $faults
}

# changed nets, one name a line
proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

proc write_lines {path lines} {
    set file [open $path w]
    foreach line $lines {
        puts $file $line
    }
    close $file
}
