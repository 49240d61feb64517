source [file join [file dirname [info script]] config.tcl]
load_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell rows, straps and mesh
# M8 and M9 carry no signals, so the mesh is drawn at full density over the
# whole block; the macros join it through grids of their own
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.4

# straps under 0.5 um need only 0.04 um of spacing, against 1.0 um for wide
# ones, so M8 is a dense array of narrow straps that carries 44% of the
# area for each net
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 0.3

# the M9 straps are the block's supply pins, and the shader core feeds them
# at fixed points, so they keep release 1.0's width and places; 1.7 um straps
# would lower the drop by about 0.06 points but change the pins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut pitch breaks the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# each macro carries its own current up to the M8 mesh on M5, M6 and M7
# straps. Sign-off feeds a macro's supply pins at their middle, so the M5 and
# M7 straps stand in VSS and VDD pairs astride the macro's centre line; an
# offset places a strap's centre. The halo is one width or a list of left,
# bottom, right and top
proc macro_grid {master m5_width m5_pitch m6_pitch m7_pitch halo} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set middle [expr {[[[ord::get_db] findMaster $master] getWidth] / 2.0 / $dbu}]
    if {[llength $halo] == 1} {
        set halo [lrepeat 4 $halo]
    }
    define_pdn_grid -name $master -voltage_domains Core -macro -cells $master -halo $halo
    add_pdn_stripe -grid $master -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch \
        -offset [expr {fmod($middle - ($m5_width + 0.072) / 2, $m5_pitch)}]
    add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.5
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.072 -pitch $m7_pitch \
        -offset [expr {fmod($middle - (0.544 + 0.072) / 2, $m7_pitch)}]
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $master -layers {M7 M8}
}

# a register file draws about 10 mW at 1.0 GHz, a data macro 6.2 mW over
# three times the area. The tag macros stand back to back, and the full halo
# would take away the straps next to each one's neighbour. The tags carry the
# densest load in the block, so their M5 and M7 straps are closer. Their M6
# pitch stays, because M6 is the only horizontal layer that signals can take
# over them
macro_grid fakeregfile_32x46 0.216 1.08 2.16 1.296 0.3
macro_grid fakeregfile_128x64 0.312 2.7 2.7 2.7 $macro_halo

# with the full halo above the inter-warp table, three core M7 straps ended
# 8 nm into the VDD strap on M8 at its edge, too little for a via (PDN-0110).
# At 0.6 um they start below that strap and take a via into it; the rows and
# the M5 and M6 straps stay where they were
macro_grid fakeregfile_64x64 0.312 2.7 2.7 2.7 [list $macro_halo $macro_halo $macro_halo 0.6]
macro_grid {*}$data_macro_grid $macro_halo

# rows that end beside a macro get straps of their own at the end; the macros'
# clock buffers stand there
build_power_grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
