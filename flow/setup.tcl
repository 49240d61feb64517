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

# a metal revision rewires a bit from one cell of its pair to the other, so
# both cells and the bit net stay as synthesized
foreach pair [revision_ties] {
    lassign $pair bit wired partner net
    $wired setDoNotTouch 1
    $partner setDoNotTouch 1
    $net setDoNotTouch 1
}

read_constraints
check_constrained

write_db $build/setup.odb
