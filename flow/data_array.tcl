# data array on eight 256x64 macros
# pins are on the left edge only, so each row is two back-to-back pairs
# (R0 facing west, MY facing east) with a pin channel between the pairs
lassign [size_of fakeram_256x64] data_width data_height
set data_pitch [expr {$data_width + $macro_gap}]
set core_height [expr {$core_top - $core_y}]
set data_top_y [expr {floor(($core_height - $data_height) / $macro_grid) * $macro_grid}]
set data_rows [list $data_top_y [expr {$data_top_y - [snap $data_height $macro_grid]}]]
set data_columns [list \
    $channel \
    [expr {$channel + $data_pitch}] \
    [expr {2 * $channel + 2 * $data_pitch}] \
    [expr {2 * $channel + 3 * $data_pitch}]]
set data_orientations {R0 MY R0 MY}
set bank 0
foreach name [macros_of fakeram_256x64] {
    set row [expr {$bank / 4}]
    set column [expr {$bank % 4}]
    put $name [lindex $data_columns $column] [lindex $data_rows $row] [lindex $data_orientations $column]
    incr bank
}
set data_bottom [lindex $data_rows end]
set data_end [expr {2 * $channel + 4 * $data_pitch}]
