source [file join [file dirname [info script]] config.tcl]
load_stage macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# pins at release 1.0's places
# the block drops into the place of release 1.0 in the shader core, so each
# signal pin keeps the layer and rectangle that release 1.0's pin stage gave
# it (LSU and probe west, L1 fill west beside the data array, L2 north, APB,
# clocks, resets and scan south); flow/pin_places.tcl lists them. A layout
# on another outline sets its own script, which fills pin_places alike
source $pin_placement
set placed [dict create]
foreach place $pin_places {
    lassign $place name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: the design has no port $name"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    dict set placed $name 1
}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
        error "pins: port [$bterm getName] has no place"
    }
}
puts "pins: [dict size $placed] placed"

save_stage pins
