# the compact outline: base revision 2's design and macros on a core of
# 162.00 x 108.00 um, the shader core's smaller slot. Its revision 2 is
# closed at 1.0 GHz, as the base is, and serves both grades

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
# the ECO stage aims at the +7 ps at FF that sign-off's goal holds every
# level to, plus the 90th percentile of the amount by which its extraction
# reads hold above sign-off's at FF, over the ends under 30 ps, measured on
# revision 2's first routed layout (run compact-2: +0.9 ps), rounded up; that
# layout kept +6.4 ps with the base's margins. An end whose gap is above that
# percentile can still end under +7 ps in a later change, and the goal then
# fails. The tree and route stages keep the base's margins: raised to 8 and
# 9 ps as well, their hold cells took 37 ps of setup at 1.0 GHz
set hold_margin_tree 7
set hold_margin_route 7
set hold_floor_eco 8
set hold_margin_eco 9
