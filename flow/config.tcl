set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# inputs and outputs
set platform [setting PLATFORM_DIR $root/build/platform/asap7]
set netlist [setting NETLIST $root/build/synth/l1pf.v]
set build [setting PNR_DIR $root/build/pnr]
set sdc_file $root/constraints/func.sdc
set shift_sdc_file $root/constraints/shift.sdc

# the layout is closed at the 1.0 GHz grade, which both levels sign off
set ::env(CORE_PERIOD_PS) [setting CORE_PERIOD_PS 1000]
file mkdir $build

# libraries, slow corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64}
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SIMPLE SEQ} {
        lappend liberty_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_2*]
    }
}
foreach master $macro_masters {
    lappend liberty_files $platform/lib/NLDM/$master.lib
}

# floorplan
# the outline was fixed at RTL freeze from the frozen netlist: the cells,
# their scan twins, the taps and the macros over 56% of a 3:2 core
set target_utilization 0.56
set aspect_ratio 1.5
set core_width 181.440
set core_height 120.960
set site_width 0.054
set row_height 0.27
set macro_grid 2.16
set core_margin_y $macro_grid
set core_margin_x [expr {$core_margin_y * $aspect_ratio}]
set min_channel 15.0
set channel 16.2
set macro_halo 1.08
set data_array_placement $root/flow/data_array.tcl
set pin_placement $root/flow/pin_places.tcl

# grid
# the data macros' straps: master, M5 width, then the M5, M6 and M7 pitches
set data_macro_grid {fakeram_256x64 0.312 4.32 5.4 5.4}

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set tap_distance 30

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.6

# spares
# every group holds the same mix, gates at x1 and x2 drive with repeats of the
# commonest functions, one flop and a tie cell for each of its two rows
set spare_pitch 20.0
set spare_mix {
    inv1 INVx1 inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1
    and2 AND2x2 or2 OR2x2 xor2 XOR2x1 ao22 AO22x1 aoi21 AOI21x1 oai21 OAI21x1
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_tie TIELOx1
set spare_record spares.txt

# hold repair, ps of slack above the 8 ps uncertainty at every corner
# the target is the +7 ps at FF that sign-off's goal holds every level to for
# the shader core's flat timing. Each stage aims at 5 ps plus the 90th
# percentile of the amount by which its parasitics read hold above
# sign-off's extraction at FF, over the ends under 30 ps (run base-2a: tree
# +1.8 ps, global routes +1.5, the ECO's extraction +1.4), and the ECO stage
# repairs only the ends under its floor. The base kept +7.3 ps with these,
# but they aim under +7 ps, so a later change can end below it and fail the
# goal. They stay as they are, since the base's layers are compared with
# their digests
set hold_margin_tree 7
set hold_margin_route 7
set hold_floor_eco 6
set hold_margin_eco 7

# clock tree
# no registers of input ports are clocked ahead of the mean in the base
set input_lead_ports {}
set input_lead {slow 0 fast 0}
set shared_net_gates {}

# scan
set asynchronous_ports {core_rst_n apb_rst_n}
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_clk}
set scan_band 2.7

proc load_stage {previous} {
    foreach file $::liberty_files {
        read_liberty $file
    }
    read_db $::build/$previous.odb
    read_constraints
    source $::platform/setRC.tcl
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
}

# the flow reads the functional constraints with scan_en left open, and
# stops where they name something that is not there
proc read_constraints {} {
    set ::scan_en_free 1
    utl::teeStringBegin
    read_sdc $::sdc_file
    set said [utl::teeStringEnd]
    if {[regexp {STA-0366|STA-0471|not found} $said]} {
        error "constraints: $::sdc_file names objects that the design does not have"
    }
}

# every endpoint is timed, by a clock or by a delay bound; scan inputs
# count once they are stitched
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set said [utl::teeStringEnd]
    set loose {}
    foreach line [split $said "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
        set pins [get_pins -quiet $name]
        if {![llength $pins] || ![llength [find_timing_paths -to $pins]]} {
            lappend loose $name
        }
    }
    if {[llength $loose]} {
        error "constraints: [llength $loose] endpoints are not timed, such as [lrange $loose 0 4]"
    }
}

# every cell and macro is on the supply
proc check_supply {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "supply: $open supply pins are not connected"
    }
}

# every macro is fixed inside the core, on the manufacturing grid, and
# overlaps no other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
}

# the metal revision tie pairs: bit, the cell wired to the bit net, its
# partner and the net
proc revision_ties {} {
    set block [ord::get_db_block]
    set pairs {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set prefix "u_apb_regs.g_metal_revision\[$bit\].u_tie"
        set high [$block findInst $prefix.u_tie_high]
        set low [$block findInst $prefix.u_tie_low]
        set net [$block findNet "u_apb_regs.metal_revision\[$bit\]"]
        if {$high eq "NULL" || $low eq "NULL" || $net eq "NULL"} {
            error "revision: bit $bit has lost a tie cell or its net"
        }
        set wired {}
        foreach inst [list $high $low] {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL" && [$output getName] eq [$net getName]} {
                lappend wired $inst
            }
        }
        if {[llength $wired] != 1} {
            error "revision: bit $bit is wired to [llength $wired] of its tie cells"
        }
        set wired [lindex $wired 0]
        lappend pairs [list $bit $wired [expr {$wired eq $high ? $low : $high}] $net]
    }
    return $pairs
}

# every stage from the spares on holds them to the record made when they
# were fixed; the database names the record, so the stages before carry none
proc check_spares {name} {
    set record [odb::dbStringProperty_find [ord::get_db_block] spare_record]
    if {$record eq "NULL"} return
    set failed [catch {
        exec python3 $::root/scripts/check_spares.py --record $::build/[$record getValue] $::build/$name.def 2>@1
    } said]
    puts $said
    if {$failed} {
        error "spares: the check after the $name stage failed"
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    check_spares $name
}

# a layout variant's own settings, over the shared ones
set layout_variant [setting LAYOUT_VARIANT {}]
if {$layout_variant ne ""} {
    source $root/flow/$layout_variant/config.tcl
}

source $root/tools/flow_hooks.tcl
