# synthesis
SYNTH_THREADS ?= 8
SYNTH_CMD = CORE_PERIOD_PS=$(FLOW_PERIOD_PS) gatesyn tools/synth.tcl platform $(PLATFORM_DIR) sdc $(FUNC_SDC) out $(SYNTH_DIR) \
	files "$(RTL_FILES)" streams "$(NUM_STREAMS)" threads $(SYNTH_THREADS) macros "$(MACROS)" defines "$(DEFINES)" \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# the same synthesis of the metal change's patched copy
ECO_SYNTH_CMD = CORE_PERIOD_PS=$(FLOW_PERIOD_PS) gatesyn tools/synth.tcl platform $(PLATFORM_DIR) sdc $(FUNC_SDC) out $(ECO_SYNTH_DIR) \
	files "$(ECO_RTL_FILES)" streams "" threads $(SYNTH_THREADS) macros "$(MACROS)" defines "$(DEFINES)" \
	> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# layout stages, one router session each, in the order given
ROUTER_THREADS ?= 8
define run_flow_stages
	@mkdir -p $(PNR_DIR)
	@for stage in $(1); do \
	  echo "router: flow/$$stage.tcl"; \
	  CORE_PERIOD_PS=$(FLOW_PERIOD_PS) laypnr -exit -no_init -no_splash -threads $(ROUTER_THREADS) -log $(PNR_DIR)/$$stage.log flow/$$stage.tcl \
	    > /dev/null || { tail -20 $(PNR_DIR)/$$stage.log; exit 1; }; \
	done
endef

# gate netlist of a layout database, for the equivalence check
WRITE_NETLIST_CMD = DB_IN=$< VERILOG_OUT=$@ laypnr -exit -no_init -no_splash -log $@.log tools/write_netlist.tcl > /dev/null

# the job names the base's macros and the platform one folder above the checker's; a variant's
# folder is one deeper and has its own data macro
EQ_JOB := tools/eqcheck.yaml
EQ_JOB_CMD = $(if $(VARIANT),sed -e 's|\.\./platform/|../../platform/|' -e 's|/fakeram_256x64\.lib|/$(firstword $(MACROS)).lib|',cat) \
	$(EQ_JOB) > $(EQ_DIR)/job.yaml

# equivalence of the last netlist with the rtl; the checker refuses inputs in its own folder and paths
# through links, so it runs in the real folder with every input one folder below
REF_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(MACRO_LIBS)
REF_CMD = gatesyn ref --top $(TOP) $(addprefix --lib ,$(REF_LIBS)) $(if $(NUM_STREAMS),-G NUM_STREAMS=$(NUM_STREAMS)) $(addprefix -D ,$(DEFINES)) \
	--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
EQ_CMD = cd -P $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status

# testbench in the simulator, four-state
SIM_CMD = poppy sim --top $(BENCH_TOP) --cache $(BENCH_DIR)/simulator/cache $(addprefix -D ,$(DEFINES)) $(RTL_FILES) $(BENCH_FILES)

# one four-state run of the workload printing every output in every cycle: $(1) cache folder, $(2) design files
trace_workload = poppy sim --top $(BENCH_TOP) --cache $(1) --threads 4 $(addprefix -D ,$(DEFINES)) $(2) $(BENCH_FILES) $(WORKLOAD)

# scan shift and reset runs in the simulator, four-state, cells without timing
DFT_SIM_OPTIONS = --cache $(BUILD)/dft/cache --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps $(addprefix -D ,$(DEFINES))
SCAN_SIM_CMD = poppy sim --top scan_shift_tb $(DFT_SIM_OPTIONS)
RESET_SIM_CMD = poppy sim --top reset_xcheck_tb $(DFT_SIM_OPTIONS)

# the flow's own checks against planted faults, in one router session
FLOW_CHECKS_CMD = PNR_DIR=$(PNR_DIR) laypnr -exit -no_init -no_splash -threads 4 -log $(PNR_DIR)/check_faults.log \
	tests/flow/check_faults.tcl > /dev/null || { tail -20 $(PNR_DIR)/check_faults.log; exit 1; }

# hand-off views, one router session each: $(1) log name, $(2) script, $(3) variables for it
HANDOFF_THREADS ?= 4
define handoff_session
	@echo "router: $(2) $(3)"
	@$(3) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_WORK)/final.odb \
	  laypnr -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/$(1).log $(2) \
	  > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

# static drop estimate of a layout, in one router session
IR_ESTIMATE_CMD = laypnr -exit -no_init -no_splash -threads 4 -log $(IR_DIR)/estimate.log flow/ir_estimate.tcl \
	> /dev/null || { tail -20 $(IR_DIR)/estimate.log; exit 1; }

# the path groups of the 1.0 GHz review on a given layout and extraction, one router session
GROUPS_CMD = laypnr -exit -no_init -no_splash -threads 4 -log $(GROUPS_DIR)/groups.log flow/report_groups.tcl > /dev/null \
	|| { tail -20 $(GROUPS_DIR)/groups.log; exit 1; }

# metal change, one router session a step on four threads, so that runs repeat
# exactly: $(1) log name, $(2) script, $(3) variables for it
ECO_THREADS ?= 4
metal_session = PNR_DIR=$(ECO_PNR_DIR) ECO_THREADS=$(ECO_THREADS) CORE_PERIOD_PS=$(FLOW_PERIOD_PS) $(3) \
	laypnr -exit -no_init -no_splash -threads $(ECO_THREADS) -log $(ECO_PNR_DIR)/$(1).log $(2) \
	> /dev/null || { tail -20 $(ECO_PNR_DIR)/$(1).log; exit 1; }

# timing of a layout in one mode: $(1) label, $(2) database, $(3) mode
metal_timing = $(call metal_session,timing_$(1)_$(3),flow/metal_timing.tcl,TIMING_DB=$(2) TIMING_LABEL=$(1) TIMING_MODE=$(3) \
	TIMING_NETS=$(ECO_PNR_DIR)/changed_nets.txt)

# a planted list applied to the placed design, in the shell loop of eco-refusals ($$case, $$out)
ECO_REFUSAL_CMD = PNR_DIR=$$out ECO_BASE_DB=$(ECO_CHECK_DB) ECO_BASE_DEF=$(ECO_CHECK_DEF) ECO_LIST=$$case \
	laypnr -exit -no_init -no_splash -threads 4 -log $$out/metal_eco.log flow/metal_eco.tcl > /dev/null 2>&1

# the route's checks against planted faults, in one router session
ECO_ROUTE_FAULTS_CMD = @mkdir -p $(BUILD)/eco_refusals && PNR_DIR=$(PNR_DIR) FAULTS_DB=$(ECO_CHECK_DB) \
	laypnr -exit -no_init -no_splash -threads 4 -log $(BUILD)/eco_refusals/route_faults.log tests/flow/metal_faults.tcl \
	> /dev/null || { tail -20 $(BUILD)/eco_refusals/route_faults.log; exit 1; }

# macro clock arrivals on a given layout and extraction, one router session a corner
MACRO_CLOCKS_CMD = laypnr -exit -no_init -no_splash -threads 4 -log $(GROUPS_DIR)/macro_clocks_$$corner.log \
	flow/report_macro_clocks.tcl > /dev/null || { tail -20 $(GROUPS_DIR)/macro_clocks_$$corner.log; exit 1; }

# hold timing of a layout at FF, one router session: $(1) output name under HOLD_DIR, $(2) database,
# $(3) parasitics (placement, global_route or a SPEF file)
hold_run = CORE_PERIOD_PS=$(FLOW_PERIOD_PS) HOLD_DB=$(2) HOLD_PARASITICS=$(3) HOLD_OUT=$(HOLD_DIR)/$(1) \
	laypnr -exit -no_init -no_splash -threads 4 -log $(HOLD_DIR)/$(1).log flow/hold_cells.tcl > /dev/null
hold_session = $(call hold_run,$(1),$(2),$(3)) || { tail -20 $(HOLD_DIR)/$(1).log; exit 1; }

# hold cells of a routed layout traced to their clock paths at one corner, one router session:
# $(1) slow or fast, $(2) the extraction's corner
trace_session = PNR_DIR=$(TRACE_DIR) CORE_PERIOD_PS=$(FLOW_PERIOD_PS) TRACE_CORNER=$(1) TRACE_DB=$(HOLD_PNR)/final.odb \
	TRACE_PARASITICS=$(HOLD_SIGNOFF)/parasitics/$(2).spef TRACE_OUT=$(TRACE_DIR)/$(1) \
	laypnr -exit -no_init -no_splash -threads 4 -log $(TRACE_DIR)/$(1).log flow/hold_trace.tcl > /dev/null \
	|| { tail -20 $(TRACE_DIR)/$(1).log; exit 1; }

# versions of the tools that build a layout, one a line, for the base's digests
TOOL_VERSIONS_CMD = { gatesyn --version; laypnr -version; klayout -v; }

# global route of the placed design, one router session
CONGESTION_CMD = CORE_PERIOD_PS=$(FLOW_PERIOD_PS) laypnr -exit -no_init -no_splash -threads 8 -log $(PNR_DIR)/congestion.log \
	flow/congestion.tcl > /dev/null || { tail -20 $(PNR_DIR)/congestion.log; exit 1; }
