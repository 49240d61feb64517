source [file join [file dirname [info script]] config.tcl]

set stage [setting IMAGE_STAGE detail_place]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $build/$stage.def

save_image -width [setting IMAGE_WIDTH 800] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Blockages/Placement true} \
    $build/$stage.png
