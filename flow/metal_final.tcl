# the routed nets of the metal change go into the patched database, which
# keeps all else of the base; the views are then written as the final stage
# writes them
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] metal_wires.tcl]

read_db $build/patched.odb
set block [ord::get_db_block]

# routed wires
set file [open $build/routes.txt]
set shapes {}
while {[gets $file line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "metal final: $name is not a net without wire in the patched database"
    }
    encode_wire $net $steps
    foreach shape [net_shapes $net] {
        lappend shapes [join [list $name {*}$shape] "\t"]
    }
}
close $file
write_lines $build/shapes_eco.txt $shapes

# the whole layout: placement, supplies and wiring
check_placement
check_supply
set wiring_faults [check_routed_wires]
if {$wiring_faults} {
    error "metal final: $wiring_faults wiring faults in the layout"
}
write_db $build/final.odb
write_def $build/final.def

# every spare of the base in its place and size; those that the list uses
# may leave their ties
set failed [catch {
    exec python3 $root/scripts/check_spares.py --record $env(SPARE_RECORD) --used $env(ECO_LIST) $build/final.def 2>@1
} said]
puts $said
if {$failed} {
    error "metal final: the spare check failed"
}

write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $build/final.v

# gds, streamed from the DEF as the final stage does it
set lef_files [concat [list $tech_lef] $cell_lefs [lmap master $macro_masters { file join $platform lef $master.lef }]]
set lef_files [lmap file $lef_files { file normalize $file }]
set gds_files [lmap vt {L R SL} { file normalize [file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds] }]
set failed [catch {
    exec klayout -zz -r [file join $root flow stream_gds.py] \
        -rd def_file=[file normalize $build/final.def] \
        -rd gds_file=[file normalize $build/final.gds] \
        -rd lyt=[file normalize $platform/KLayout/asap7.lyt] \
        -rd "lef_files=[join $lef_files]" \
        -rd "gds_files=[join $gds_files]" \
        -rd "empty_cells=[join $macro_masters]" 2>@1
} said]
puts $said
if {$failed} {
    error "gds: streaming failed"
}
