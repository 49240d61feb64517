# the compact outline: base revision 2's design and macros on a core of
# 162.00 x 108.00 um, the shader core's smaller slot. It is closed at
# 900 MHz, so every session of it is given CORE_PERIOD_PS of 1111

# floorplan
# the specification's accounting at 70% gives 17,496 um2 on a 3:2 core,
# which lies on the rows, the sites and the macro grid; the base's core
# margins make the die 168.48 x 112.32 um
set target_utilization 0.70
set core_width 162.000
set core_height 108.000
set pin_placement $root/flow/compact/pin_places.tcl

# clock tree
# the lsu_addr registers were clocked 10 ps ahead of the mean on the first
# layout (run compact-1): the hold cells rose from 2,604 to 2,750, those on
# lsu_addr paths from 260 to 359, so the input lead stays off
set input_lead_ports {}

# the data array's read and output gates, and its north and skid gates, on
# one tree net each: on revision 1 the tree hung each on a leaf of its own,
# and the derates of the unshared clock path took about 4.6 ps of hold at FF
# from the 512 read-to-output paths, which 429 hold cells then padded (run
# compact-2, trace of revision 1)
set shared_net_gates {
    {u_data_array.u_near_gate.u_icg u_data_array.u_out_gate.u_icg}
    {u_data_array.u_north_gate.u_icg u_data_array.u_skid_gate.u_icg}
}

# hold repair
# measured on this layout's first routed design (run compact-1): the 90th
# percentile of each stage's hold slack above sign-off's at FF, over the ends
# under 30 ps, is +1.1 ps at the tree, +1.1 ps on global routes and +0.9 ps on
# the ECO's extraction, so 5 ps plus each, rounded up, gives the base's margins
set hold_margin_tree 7
set hold_margin_route 7
set hold_floor_eco 6
set hold_margin_eco 7
