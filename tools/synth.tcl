set options [dict merge {streams {} threads 8 defines {} macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}} $argv]
set platform [dict get $options platform]
set out [dict get $options out]
set lib_dir $platform/lib/NLDM
file mkdir $out

# slow corner, lvt first since the first library sets the units
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro [dict get $options macros] {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
flow_source $platform/setRC.tcl

# platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan swap can replace
set_dont_use DFFHQx4_ASAP7_75t_*

# logic in lvt, with slvt only where a path needs it; rvt is left to the router's sizing, which
# sees the slack of each path after placement
set_dont_use *_ASAP7_75t_R

# flops, latches and clock gates in lvt only
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# the release leaves this shape out of the platform copy; the bar holds if a library list brings it back
set_dont_use -quiet fakeram_256x128

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count [dict get $options threads]

set streams [dict get $options streams]
if {$streams ne ""} {
    read_rtl -parameter NUM_STREAMS=$streams
}
foreach define [dict get $options defines] {
    read_rtl -define $define
}
read_rtl -top l1pf {*}[dict get $options files]
# a layout variant's constraints read the shared ones from the folder above
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] [dict get $options sdc]

# the gate cell inside each l1pf_clock_gate; one that is always enabled would otherwise be removed
set_dont_touch [get_cells -hierarchical *u_icg]

# both cells of each metal revision tie pair and the bit net between them stay, since a
# metal revision rewires the bit from one cell to the other
set_dont_touch [get_cells -hierarchical {*u_tie.u_tie_high *u_tie.u_tie_low}]
set_dont_touch [get_nets -hierarchical u_apb_regs.metal_revision*]

file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/l1pf.v
