source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach file $liberty_files {
    read_liberty $file
}

read_verilog $netlist
link_design l1pf

read_constraints
check_constrained

write_db $build/setup.odb
