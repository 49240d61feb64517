FLOW_STAGES = setup floorplan macros pins taps grid scan_swap global_place scan_stitch repair detail_place
FLOORPLAN_STAGES = setup floorplan macros pins taps grid scan_swap
