# the open global router's usage map of a placed DEF, dumped as tiles for
# scripts/draw_congestion.py; run with the GUI loaded offscreen, since the
# map is filled only where it is
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $::env(MAP_MACROS) {
    read_lef $platform/lef/$master.lef
}
read_def $::env(MAP_DEF)
set_routing_layers -signal M2-M7
global_route -allow_congestion
gui::dump_heatmap Routing $::env(MAP_DUMP)
exit
