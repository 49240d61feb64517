# data array on two 256x256 macros
# All 523 signal pins of each macro are on its left edge. The two stand back
# to back: macro 0 (bits 255:0) in R0 with its pins toward the west channel,
# where the drain bits leave for the west edge, and macro 1 (bits 511:256) in
# MY with its pins toward the open core east of the array. Facing them into
# one middle channel would put all 1,046 pins and both buses' registers into
# one 16 um gap and send all 512 drain bits over a macro
lassign [size_of fakeram7_256x256] data_width data_height
set data_pitch [expr {$data_width + $macro_gap}]
set core_height [expr {$core_top - $core_y}]
set data_bottom [expr {floor(($core_height - $data_height) / $macro_grid) * $macro_grid}]
set data_columns [list $channel [expr {$channel + $data_pitch}]]
set data_orientations {R0 MY}
set column 0
foreach name [macros_of fakeram7_256x256] {
    put $name [lindex $data_columns $column] $data_bottom [lindex $data_orientations $column]
    incr column
}
set data_end [expr {$channel + 2 * $data_pitch}]
