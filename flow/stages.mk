FLOW_STAGES = setup floorplan macros pins taps grid scan_swap global_place spares scan_stitch repair detail_place
FLOORPLAN_STAGES = setup floorplan macros pins taps grid scan_swap

# the stages that keep the spare cells, from their insertion on
SPARE_STAGES = spares scan_stitch repair detail_place $(ROUTE_STAGES)

# clock tree, routing, fill, the timing ECO on extracted routes and the
# sign-off views, from the placed design; outside the ci flow, which stops at
# placement. The ECO runs on the filled layout, so that it sees what sign-off
# sees and leaves it as it is where timing is met
ROUTE_STAGES = cts route fill eco final
ROUTED := $(addprefix $(PNR_DIR)/final.,odb def v gds)
.PHONY: route
route: $(ROUTED)

$(PNR_DIR)/route_inputs.sha256: $(PNR_DIR)/$(lastword $(FLOW_STAGES)).odb FORCE
	$(call stamp,$< $(addprefix flow/,$(addsuffix .tcl,$(ROUTE_STAGES)) corners.tcl netlist.tcl config.tcl stream_gds.py) \
	  constraints/func.sdc constraints/l1pf.sdc $(VARIANT_FILES) $(PLATFORM_MANIFEST) tools/flow_hooks.tcl,$(ROUTE_STAGES) $(FLOW_PERIOD_PS) $(ROUTER_THREADS))

$(ROUTED) &: $(PNR_DIR)/route_inputs.sha256
	$(call run_flow_stages,$(ROUTE_STAGES))
