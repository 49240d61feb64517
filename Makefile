SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: pictures vt-check-fails vt-final withdrawn-compare withdrawn-compare-fails flow-checks-fail ci-scan-shift signoff
.PHONY: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails scan-order scan-order-fails
.PHONY: all platform release-check release-check-fails synth floorplan place place-check vt-check equivalence \
	bench bench-verilator bench-simulator signoff-ci signoff-early ci FORCE

TOP := l1pf

# layout variant: none for the eight-macro base, w256 for the wide-memory layout, compact for the
# base's design on the smaller outline. A variant reads its own design file, builds in a folder of
# its own, reads its own layout settings and has its own sign-off levels; the platform copy is
# shared
VARIANT ?=
DESIGN := design$(if $(VARIANT),_$(VARIANT)).json
BUILD := build$(if $(VARIANT),/$(VARIANT))
export LAYOUT_VARIANT := $(VARIANT)
DEFINES := $(shell jq -r '(.defines // {}) | to_entries[] | "\(.key)=\(.value)"' $(DESIGN))
DEFINE_NAMES := $(foreach define,$(DEFINES),$(firstword $(subst =, ,$(define))))

all: release-check synth place equivalence bench

# content stamps
# a stamp holds the command and the sha256 of each input, and is rewritten only when that text
# changes; stages depend on their stamp, so they rerun on a change of content, never of a date.
# Each make writes through a file of its own process, so that makes side by side never share one
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:

# released platform
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := build/platform/asap7
PLATFORM_MANIFEST := build/platform/asap7.sha256
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := $(shell jq -r '.macros[]' $(DESIGN))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

platform: $(PLATFORM_MANIFEST)

build/platform/inputs.sha256: FORCE
	$(call stamp,scripts/make_platform.py $$(find $(PLATFORM_SOURCE) -type f | sort),$(PLATFORM_SOURCE))

$(PLATFORM_MANIFEST): build/platform/inputs.sha256
	python3 scripts/make_platform.py --source $(PLATFORM_SOURCE) --dest $(PLATFORM_DIR) --manifest $@

# synthesis
# NUM_STREAMS on the command line is for sizing trials, which go to a folder of their own; the
# main netlist keeps the rtl's default so that it matches what sign-off simulates
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN))
FUNC_SDC ?= $(shell jq -r '.flow.sdc[0]' $(DESIGN))
SHIFT_SDC := $(dir $(FUNC_SDC))shift.sdc

# synthesis and layout of the base and of the compact layout close the 1.0 GHz grade, and both
# levels of each sign off the one netlist and layout; the wide layout has the 900 MHz grade alone and
# closes at it. The constraints take the period from CORE_PERIOD_PS, which only these steps are given
FLOW_PERIOD_PS := $(if $(filter w256,$(VARIANT)),1111,1000)
NUM_STREAMS ?=
SYNTH_DIR := $(BUILD)/synth$(if $(NUM_STREAMS),/streams_$(NUM_STREAMS))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(PLATFORM_MANIFEST) FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(PLATFORM_MANIFEST),$(SYNTH_CMD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_CMD)

# the base's rtl synthesized at the variants' period of 1111 ps, so that a variant's netlist and
# areas are compared with the base's at one period
.PHONY: base-synth-1111
base-synth-1111:
	$(MAKE) --no-print-directory VARIANT= FLOW_PERIOD_PS=1111 SYNTH_DIR=build/synth_1111 build/synth_1111/$(TOP).v

# layout
# each stage is one router session running flow/STAGE.tcl, with the variables below exported; a
# stage reads $PNR_DIR/PREVIOUS.odb (the first reads $NETLIST) and writes $PNR_DIR/STAGE.odb and
# STAGE.def; flow/stages.mk may name the stages
PNR_DIR := $(BUILD)/pnr
VARIANT_FILES := $(if $(VARIANT),$(sort $(wildcard flow/$(VARIANT)/* constraints/$(VARIANT)/*)))
FLOW_STAGES ?= setup floorplan place
FLOORPLAN_STAGES ?= setup floorplan
-include flow/stages.mk
LAST_STAGE = $(lastword $(FLOW_STAGES))
PLACED_DB = $(PNR_DIR)/$(LAST_STAGE).odb
PLACED_DEF = $(PNR_DIR)/$(LAST_STAGE).def
PLACED_NETLIST = $(PNR_DIR)/$(LAST_STAGE).v
NETLIST := $(SYNTH_NETLIST)
export PLATFORM_DIR NETLIST PNR_DIR

floorplan: $(SYNTH_NETLIST)
	$(call run_flow_stages,$(FLOORPLAN_STAGES))

place: $(PLACED_DEF)

$(PNR_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $$(find flow constraints -maxdepth 1 -type f ! -name 'metal_*' | sort) $(VARIANT_FILES) \
	  tools/flow_hooks.tcl,$(FLOW_STAGES) $(FLOW_PERIOD_PS))

$(PLACED_DB) $(PLACED_DEF) &: $(PNR_DIR)/inputs.sha256
	$(call run_flow_stages,$(FLOW_STAGES))

$(PLACED_NETLIST): $(PLACED_DB)
	$(WRITE_NETLIST_CMD)

# hand-off views
# made from a copy of the routed design, so that a layout run in progress
# never mixes into them; make route is left to the caller, and the copy is
# refused if the files come from two runs or change while being copied
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_ROUTED := $(addprefix final.,odb def v gds) scan_chains.txt

# the views are those of the layout's routed design; a trial metal change is not shipped. Each
# mode's constraints are named by their path under constraints/
HANDOFF_SOURCE ?= $(PNR_DIR)
HANDOFF_FUNC ?= $(patsubst constraints/%.sdc,%,$(FUNC_SDC))
HANDOFF_SHIFT := $(patsubst constraints/%.sdc,%,$(SHIFT_SDC))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# constraints of each sign-off level and mode, with the core_clk period in ps that each must give;
# the crossing bounds keep the level's functional period in the shift mode too
HANDOFF_LEVELS := $(if $(VARIANT),l1pf_$(VARIANT) $(if $(filter compact,$(VARIANT)),l1pf_compact_1ghz),l1pf l1pf_1ghz)
HANDOFF_PERIOD_l1pf := 1111
HANDOFF_PERIOD_l1pf_1ghz := 1000
HANDOFF_PERIOD_l1pf_w256 := 1111
HANDOFF_PERIOD_l1pf_compact := 1111
HANDOFF_PERIOD_l1pf_compact_1ghz := 1000
HANDOFF_SHIFT_PERIOD := 10000
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)_$(mode).sdc))
handoff_clock = $(if $(filter %_shift.sdc,$(1)),$(HANDOFF_SHIFT_PERIOD),$(HANDOFF_PERIOD_$(notdir $(1:_func.sdc=))))

SCAN_VIEW := $(HANDOFF_DIR)/$(TOP)_scan_chains.txt
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _physical.v) $(SCAN_VIEW) $(HANDOFF_LIBS) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) $(HANDOFF_SDCS)
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP) --netlist $(HANDOFF_DIR)/$(TOP).v \
	--lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_WORK)/final.def $(addprefix --lib ,$(HANDOFF_LIBS)) \
	$(foreach sdc,$(HANDOFF_SDCS),--sdc $(sdc):$(call handoff_clock,$(sdc)))

# the scan chain definitions are traced again in the hand-off netlist, whose scan outputs are
# gated with scan_en
SCAN_VIEW_MODELS := $(HANDOFF_WORK)/cells.v
SCAN_VIEW_CHECK = python3 scripts/scan_definitions.py check $(SCAN_VIEW) --netlist $(HANDOFF_DIR)/$(TOP).v \
	--cell-models $(SCAN_VIEW_MODELS)

# release 1.1's abstract, built from commit cc5614f as doc/handoff.rst describes, for the wide layout
# the base's own, and for the compact layout release 1.5's compact abstract, so that its revision 2
# drops into revision 1's place; outline, signal pins and supply pins must equal it, and obstructions
# are reported. The compact layout's feed points must also equal release 1.5's
ifeq ($(VARIANT),compact)
REFERENCE_LEF ?= $(BUILD)/rel15/handoff/$(TOP).lef
HANDOFF_COMPARE = python3 scripts/compare_lef.py --top $(TOP) $(REFERENCE_LEF) $(HANDOFF_DIR)/$(TOP).lef \
	&& cmp signoff/l1pf_compact_feeds.toml $(BUILD)/rel15/source/signoff/l1pf_compact_feeds.toml \
	&& echo "feed points: equal to release 1.5's"
else
REFERENCE_LEF ?= $(if $(VARIANT),build/handoff/$(TOP).lef,$(BUILD)/rel11/handoff/$(TOP).lef)
HANDOFF_COMPARE = python3 scripts/compare_lef.py --top $(TOP) $(REFERENCE_LEF) $(HANDOFF_DIR)/$(TOP).lef
endif
.PHONY: handoff handoff-check handoff-check-fails handoff-compare handoff-compare-fails release-1.0-lef release-1.1-lef

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(TOP)_spares.txt $(SCAN_VIEW_MODELS) $(REFERENCE_LEF)
	$(HANDOFF_CHECK)
	$(SCAN_VIEW_CHECK)
	$(HANDOFF_COMPARE)

# every spare cell and revision tie with its master, function and place, all of them free
$(HANDOFF_DIR)/$(TOP)_spares.txt: $(HANDOFF_WORK)/routed.sha256 scripts/spare_list.py
	python3 scripts/spare_list.py $(HANDOFF_WORK)/final.def --out $@

# scan chain definitions for the tester, from the stitch record that came with the layout
$(SCAN_VIEW): $(HANDOFF_WORK)/routed.sha256 scripts/scan_definitions.py
	python3 scripts/scan_definitions.py write $(HANDOFF_WORK)/scan_chains.txt --top $(TOP) -o $@

$(SCAN_VIEW_MODELS): $(HANDOFF_DIR)/$(TOP).v scripts/make_cell_models.py
	python3 scripts/make_cell_models.py $< --lib-dir $(LIB_DIR) --model tb/cells/ICGx1_ASAP7_75t_L.v \
	  $(addprefix --skip ,$(MACROS)) -o $@ > $@.log

# a view with a chain's order broken, a length, clock and tail that the order does not give, and a
# chain missing, against a small netlist of three chains; the view written from its record must pass
SCAN_VIEW_CASE := tests/cases/scan_view
.PHONY: scan-view-fails

scan-view-fails:
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/scan_definitions.py write $(SCAN_VIEW_CASE)/scan_chains.txt --top $(TOP) -o $(HANDOFF_WORK)/case_view.txt
	@python3 scripts/scan_definitions.py check $(HANDOFF_WORK)/case_view.txt --netlist $(SCAN_VIEW_CASE)/l1pf.v \
	  --cell-models $(SCAN_VIEW_CASE)/cells.v > $(HANDOFF_WORK)/case_view.log \
	  || { cat $(HANDOFF_WORK)/case_view.log; echo "scan view check failed the view of $(SCAN_VIEW_CASE)/scan_chains.txt"; exit 1; }
	@python3 scripts/scan_definitions.py check $(SCAN_VIEW_CASE)/broken_view.txt --netlist $(SCAN_VIEW_CASE)/l1pf.v \
	  --cell-models $(SCAN_VIEW_CASE)/cells.v > $(HANDOFF_WORK)/broken_view.log; status=$$?; \
	cat $(HANDOFF_WORK)/broken_view.log; \
	if [ $$status -ne 1 ]; then echo "scan view check did not fail on $(SCAN_VIEW_CASE)/broken_view.txt (exit $$status)"; exit 1; fi; \
	for fault in 'chain 0: order departs from the netlist at position 2' 'chain 0: length 5, the order has 4' \
	    'chain 1: clock core_clk, the netlist has apb_clk' 'chain 1: tail u_b2, the order ends at u_b3' \
	    'chain 2: in the netlist, not in the view'; do \
	  grep -qF "$$fault" $(HANDOFF_WORK)/broken_view.log || { echo "scan view check missed: $$fault"; exit 1; }; \
	done
	@if python3 scripts/scan_definitions.py check $(SCAN_VIEW_CASE)/unparsed_view.txt --netlist $(SCAN_VIEW_CASE)/l1pf.v \
	    --cell-models $(SCAN_VIEW_CASE)/cells.v > /dev/null 2>&1; then \
	  echo "scan view check read $(SCAN_VIEW_CASE)/unparsed_view.txt"; exit 1; \
	fi
	@echo "scan view check passed the case's own view and failed on $(SCAN_VIEW_CASE)/broken_view.txt, as it must"

# release 1.5's compact abstract, from its commit in a clone with the clone's own build folder, at the
# clone's own thread counts; only its layout and abstract are built
RELEASE_1_5_DIR := build/compact/rel15
.PHONY: release-1.5-lef release-1.5-digests handoff-compare-moved-fails
release-1.5-lef: $(RELEASE_1_5_DIR)/handoff/$(TOP).lef

$(RELEASE_1_5_DIR)/handoff/$(TOP).lef:
	rm -rf $(RELEASE_1_5_DIR)/source
	git clone -q --no-checkout . $(RELEASE_1_5_DIR)/source
	git -C $(RELEASE_1_5_DIR)/source checkout -q 0ca29e1
	$(MAKE) --no-print-directory -C $(RELEASE_1_5_DIR)/source VARIANT=compact route > $(RELEASE_1_5_DIR)/route.log 2>&1 \
	  || { tail -20 $(RELEASE_1_5_DIR)/route.log; exit 1; }
	$(MAKE) --no-print-directory -C $(RELEASE_1_5_DIR)/source VARIANT=compact build/compact/handoff/$(TOP).lef \
	  > $(RELEASE_1_5_DIR)/handoff.log 2>&1 || { tail -20 $(RELEASE_1_5_DIR)/handoff.log; exit 1; }
	mkdir -p $(@D)
	cp $(RELEASE_1_5_DIR)/source/build/compact/handoff/$(TOP).lef $@

# the clone's compact layout against release 1.5's digests, so that the abstract compared with is the
# one that release shipped
release-1.5-digests: $(RELEASE_1_5_DIR)/handoff/$(TOP).lef $(TOOL_VERSIONS)
	python3 scripts/base_digests.py check runs/release-1.5-compact-digests.txt --versions $(TOOL_VERSIONS) \
	  --threads "synthesis=8 layout=8 metal=4" $(call DIGEST_FILES,$(RELEASE_1_5_DIR)/source/build/compact)

# the compact abstract with one west pin moved a track must fail against release 1.5's
MOVED_PIN := lsu_addr[5]
handoff-compare-moved-fails: $(HANDOFF_DIR)/$(TOP).lef $(REFERENCE_LEF)
	@python3 tests/flow/move_lef_pin.py $(HANDOFF_DIR)/$(TOP).lef '$(MOVED_PIN)' 0.144 -o $(HANDOFF_WORK)/moved_pin.lef
	@python3 scripts/compare_lef.py --top $(TOP) $(REFERENCE_LEF) $(HANDOFF_WORK)/moved_pin.lef > $(HANDOFF_WORK)/moved_pin.log; status=$$?; \
	cat $(HANDOFF_WORK)/moved_pin.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'pin $(MOVED_PIN): shapes moved' $(HANDOFF_WORK)/moved_pin.log; then \
	  echo "abstract comparison did not fail on $(MOVED_PIN) moved (exit $$status)"; exit 1; \
	fi
	@echo "abstract comparison failed on $(MOVED_PIN) moved, as it must"

# release 1.0 is built from its commit in a clone of this repository, with the clone's own build
# folder, and only its abstract is kept beside it
RELEASE_1_0 := 468a745
RELEASE_1_0_DIR := $(BUILD)/rel10
release-1.0-lef: $(RELEASE_1_0_DIR)/handoff/$(TOP).lef

# the pin stage places every signal pin where release 1.0 has it; the list is generated from
# release 1.0's pin stage and committed
.PHONY: pin-places
pin-places: $(RELEASE_1_0_DIR)/handoff/$(TOP).lef
	python3 scripts/pin_places.py $(RELEASE_1_0_DIR)/source/build/pnr/pins.def flow/pin_places.tcl

$(RELEASE_1_0_DIR)/handoff/$(TOP).lef:
	rm -rf $(RELEASE_1_0_DIR)/source
	git clone -q --no-checkout . $(RELEASE_1_0_DIR)/source
	git -C $(RELEASE_1_0_DIR)/source checkout -q $(RELEASE_1_0)
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/source route > $(RELEASE_1_0_DIR)/route.log 2>&1 || { tail -20 $(RELEASE_1_0_DIR)/route.log; exit 1; }
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR)/source handoff > $(RELEASE_1_0_DIR)/handoff.log 2>&1 || { tail -20 $(RELEASE_1_0_DIR)/handoff.log; exit 1; }
	mkdir -p $(@D)
	cp $(RELEASE_1_0_DIR)/source/build/handoff/$(TOP).lef $@

# release 1.1 likewise; only its layout and abstract are built, so that its own comparison with
# release 1.0 is not run inside the clone
RELEASE_1_1 := cc5614f
RELEASE_1_1_DIR := $(BUILD)/rel11
release-1.1-lef: $(RELEASE_1_1_DIR)/handoff/$(TOP).lef

$(RELEASE_1_1_DIR)/handoff/$(TOP).lef:
	rm -rf $(RELEASE_1_1_DIR)/source
	git clone -q --no-checkout . $(RELEASE_1_1_DIR)/source
	git -C $(RELEASE_1_1_DIR)/source checkout -q $(RELEASE_1_1)
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/source route > $(RELEASE_1_1_DIR)/route.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/route.log; exit 1; }
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/source build/handoff/$(TOP).lef > $(RELEASE_1_1_DIR)/handoff.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/handoff.log; exit 1; }
	mkdir -p $(@D)
	cp $(RELEASE_1_1_DIR)/source/build/handoff/$(TOP).lef $@

# the shipped layouts' base layers: base revision 2 as release 1.3 shipped it (commit 3658704) and the
# wide layout as release 1.4 shipped it (commit 20200ca). Each record holds the digests of the
# synthesized and final netlists, routed DEF and GDS, the versions of the tools that built them and
# the thread counts of synthesis, layout and metal stages, written by make digests-record from a build
# of that commit in a clone. Every whole sign-off compares each layout that it builds with its record
# before any level is signed off, and ci compares the synthesized netlists; a difference is a new base
# revision. The compact layout's record is of its revision 1 as release 1.5 shipped it (commit
# 0ca29e1), so that the shipped layout can be identified; main builds its revision 2, which the record
# does not describe, so no build of main is compared with it
RELEASE_1_3 := 3658704
RELEASE_1_4 := 20200ca
RELEASE_1_5 := 0ca29e1
DIGEST_RELEASE := $(if $(filter w256,$(VARIANT)),$(RELEASE_1_4),$(if $(filter compact,$(VARIANT)),$(RELEASE_1_5),$(RELEASE_1_3)))
DIGEST_RELEASE_NAME := $(if $(filter w256,$(VARIANT)),release 1.4,$(if $(filter compact,$(VARIANT)),release 1.5,release 1.3))
DIGEST_RELEASE_DIR := $(BUILD)/release_$(DIGEST_RELEASE)
BASE_DIGESTS := $(if $(filter w256,$(VARIANT)),runs/release-1.4-w256-digests.txt,$(if $(filter compact,$(VARIANT)),runs/release-1.5-compact-digests.txt,runs/release-1.3-digests.txt))
TOOL_VERSIONS := build/tool_versions.txt
DIGEST_THREADS = synthesis=$(SYNTH_THREADS) layout=$(ROUTER_THREADS) metal=$(ECO_THREADS)
DIGEST_FILES = --synth $(1)/synth/$(TOP).v --final-netlist $(1)/pnr/final.v --def $(1)/pnr/final.def --gds $(1)/pnr/final.gds
DIGEST_CHECK = python3 scripts/base_digests.py check $(BASE_DIGESTS) --versions $(TOOL_VERSIONS) --threads "$(DIGEST_THREADS)"
DIGEST_CASE := tests/cases/digests
.PHONY: base-digests base-digests-synth base-digests-fails digests-record

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; $(TOOL_VERSIONS_CMD) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

base-digests: $(TOOL_VERSIONS) $(SYNTH_NETLIST) $(PNR_DIR)/final.v $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	$(if $(filter compact,$(VARIANT)),$(error main builds the compact layout's revision 2, which no record describes))
	$(DIGEST_CHECK) $(call DIGEST_FILES,$(BUILD))

base-digests-synth: $(TOOL_VERSIONS) $(SYNTH_NETLIST)
	$(DIGEST_CHECK) $(call DIGEST_FILES,$(BUILD)) --only synth

# the synthesized netlist with one flop resized, the same netlist under other tool versions, and a
# build at other thread counts must each fail
base-digests-fails: $(TOOL_VERSIONS) $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/digests
	@sed '0,/DFFHQNx1_ASAP7_75t_L /s//DFFHQNx2_ASAP7_75t_L /' $(SYNTH_NETLIST) > $(BUILD)/digests/changed.v
	@$(DIGEST_CHECK) $(call DIGEST_FILES,$(BUILD)) --synth $(BUILD)/digests/changed.v --only synth > $(BUILD)/digests/changed.log; status=$$?; \
	cat $(BUILD)/digests/changed.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAULT synth $(BUILD)/digests/changed.v has digest' $(BUILD)/digests/changed.log; then \
	  echo "digests did not fail on a changed synthesized netlist (exit $$status)"; exit 1; \
	fi
	@python3 scripts/base_digests.py check $(BASE_DIGESTS) --versions $(DIGEST_CASE)/other_versions.txt --threads "$(DIGEST_THREADS)" \
	  $(call DIGEST_FILES,$(BUILD)) --only synth > $(BUILD)/digests/versions.log; status=$$?; \
	cat $(BUILD)/digests/versions.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAULT tool versions' $(BUILD)/digests/versions.log; then \
	  echo "digests did not fail on $(DIGEST_CASE)/other_versions.txt (exit $$status)"; exit 1; \
	fi
	@python3 scripts/base_digests.py check $(BASE_DIGESTS) --versions $(TOOL_VERSIONS) --threads "synthesis=8 layout=15 metal=4" \
	  $(call DIGEST_FILES,$(BUILD)) --only synth > $(BUILD)/digests/threads.log; status=$$?; \
	cat $(BUILD)/digests/threads.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'FAULT threads synthesis=8 layout=15 metal=4' $(BUILD)/digests/threads.log; then \
	  echo "digests did not fail on a layout at 15 threads (exit $$status)"; exit 1; \
	fi
	@echo "digests failed on a changed netlist, on other tool versions and on other thread counts, as they must"

# the released commit built in a clone with its own build folder, at the thread counts given here,
# and its digests written
digests-record: $(TOOL_VERSIONS)
	rm -rf $(DIGEST_RELEASE_DIR)/source
	git clone -q --no-checkout . $(DIGEST_RELEASE_DIR)/source
	git -C $(DIGEST_RELEASE_DIR)/source checkout -q $(DIGEST_RELEASE)
	$(MAKE) --no-print-directory -C $(DIGEST_RELEASE_DIR)/source VARIANT=$(VARIANT) SYNTH_THREADS=$(SYNTH_THREADS) \
	  ROUTER_THREADS=$(ROUTER_THREADS) ECO_THREADS=$(ECO_THREADS) route > $(DIGEST_RELEASE_DIR)/route.log 2>&1 \
	  || { tail -20 $(DIGEST_RELEASE_DIR)/route.log; exit 1; }
	python3 scripts/base_digests.py write $(BASE_DIGESTS) --versions $(TOOL_VERSIONS) --threads "$(DIGEST_THREADS)" \
	  --layout "$(if $(VARIANT),$(VARIANT) layout,base)" --source "$(DIGEST_RELEASE_NAME), commit $(DIGEST_RELEASE)" \
	  $(call DIGEST_FILES,$(DIGEST_RELEASE_DIR)/source/$(BUILD))

handoff-check:
	$(HANDOFF_CHECK)

handoff-compare:
	$(HANDOFF_COMPARE)

$(HANDOFF_WORK)/routed.sha256: FORCE
	@rm -rf $(HANDOFF_WORK)/incoming && mkdir -p $(HANDOFF_WORK)/incoming
	cp -p $(addprefix $(HANDOFF_SOURCE)/,$(HANDOFF_ROUTED)) $(HANDOFF_WORK)/incoming/
	@for file in $(HANDOFF_ROUTED); do \
	  cmp -s $(HANDOFF_SOURCE)/$$file $(HANDOFF_WORK)/incoming/$$file || { echo "handoff: $(HANDOFF_SOURCE)/$$file changed while copied"; exit 1; }; \
	done
	@cd $(HANDOFF_WORK)/incoming && if [ final.odb -nt final.def ] || [ final.def -nt final.v ] || [ final.v -nt final.gds ]; then \
	  echo "handoff: $(HANDOFF_SOURCE)/final.* are not from one run of the final stage"; exit 1; \
	fi
	@mv $(addprefix $(HANDOFF_WORK)/incoming/,$(HANDOFF_ROUTED)) $(HANDOFF_WORK)/ && rmdir $(HANDOFF_WORK)/incoming
	$(call stamp,$(addprefix $(HANDOFF_WORK)/,$(HANDOFF_ROUTED)),$(HANDOFF_SOURCE))

# the views' constraints are the committed ones less the input drivers
$(HANDOFF_WORK)/constraints/func.sdc: $(wildcard constraints/*.sdc) $(VARIANT_FILES)
	@mkdir -p $(@D)
	for file in $$(find constraints -name '*.sdc'); do \
	  mkdir -p $(HANDOFF_WORK)/$$(dirname $$file); sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_WORK)/$$file; \
	done
	! grep -rn set_driving_cell $(@D)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/routed.sha256
	cp $(HANDOFF_WORK)/final.gds $@

# the logical netlist must equal final.v, which shows that both come from the copied database
$(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v _physical.v) &: $(HANDOFF_WORK)/routed.sha256 flow/handoff_abstract.tcl \
		scripts/trim_abstract.py
	$(call handoff_session,abstract,flow/handoff_abstract.tcl)
	python3 scripts/trim_abstract.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_DIR)/$(TOP).lef --layers M1,M2,M3,M4,M5,M6,M7,M8
	cmp $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_WORK)/final.v

# one set of models serves both levels: no arc depends on the period, so they are written at the
# layout's own
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/routed.sha256 $(HANDOFF_WORK)/constraints/func.sdc \
		flow/handoff_views.tcl flow/config.tcl
	$(call handoff_session,views_$*,flow/handoff_views.tcl,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/constraints/$(HANDOFF_FUNC).sdc \
	  CORE_PERIOD_PS=$(FLOW_PERIOD_PS))

define handoff_sdc_rule
$$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_DIR)/$(1)_$$(mode).sdc): $$(HANDOFF_DIR)/$(1)_%.sdc: $$(HANDOFF_DIR)/$$(TOP)_SS.spef \
		$$(wildcard constraints/*.sdc) $$(VARIANT_FILES) flow/handoff_sdc.tcl flow/corners.tcl
	$$(call handoff_session,sdc_$(1)_$$*,flow/handoff_sdc.tcl,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_FUNC=$$(HANDOFF_FUNC) \
	  HANDOFF_SHIFT=$$(HANDOFF_SHIFT) HANDOFF_SPEF=$$< CORE_PERIOD_PS=$$(HANDOFF_PERIOD_$(1)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rule,$(level))))

# the case holds small views with nine planted faults, each of which must be found. The slow
# model repeats one fast clock-to-output, as a model written with both corners loaded would, and
# the typical model is missing
HANDOFF_CASE := tests/cases/handoff
handoff-check-fails:
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/check_handoff.py --top $(TOP) --netlist $(HANDOFF_CASE)/l1pf.v --lef $(HANDOFF_CASE)/l1pf.lef \
	  --def $(HANDOFF_CASE)/l1pf.def --lib $(HANDOFF_CASE)/l1pf_FF.lib --lib $(HANDOFF_CASE)/l1pf_SS.lib --sdc $(HANDOFF_CASE)/l1pf_1ghz_func.sdc:1000 \
	  > $(HANDOFF_WORK)/check_fails.log; status=$$?; \
	cat $(HANDOFF_WORK)/check_fails.log; \
	if [ $$status -ne 1 ]; then echo "handoff check did not fail on $(HANDOFF_CASE) (exit $$status)"; exit 1; fi; \
	for fault in 'pin apb_pready is input, the netlist has output' 'no pin l2_req_valid' 'no arc from apb_clk' 'size 187.92 x 125.01' \
	    'core_clk period 1111 ps, the level has 1000 ps' 'set_driving_cell names the corner library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' \
	    'set_timing_derate names the corner library asap7sc7p5t_SEQ_LVT_TT_nldm_220123' 'timing models: none at TT' \
	    'pin apb_pready cell_rise from core_clk (rising_edge) 95.2 ps at FF, not below 95.2 ps at SS'; do \
	  grep -qF "$$fault" $(HANDOFF_WORK)/check_fails.log || { echo "handoff check missed: $$fault"; exit 1; }; \
	done
	@echo "handoff check failed on $(HANDOFF_CASE), as it must"

# an abstract with a pin moved, a pin on another layer, a supply strap shortened and the outline
# changed, against a small reference; each must be named, and the obstructions only reported
handoff-compare-fails:
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/compare_lef.py --top $(TOP) $(HANDOFF_CASE)/release_1.0.lef $(HANDOFF_CASE)/l1pf_moved.lef \
	  > $(HANDOFF_WORK)/compare_fails.log; status=$$?; \
	cat $(HANDOFF_WORK)/compare_fails.log; \
	if [ $$status -ne 1 ]; then echo "abstract comparison did not fail on $(HANDOFF_CASE) (exit $$status)"; exit 1; fi; \
	for fault in 'pin lsu_addr[1]: shapes moved' 'pin apb_pready: layers M5, new M7' 'supply VSS: shapes moved' \
	    'outline: size 187.92 125.28, new 187.92 125.01' 'obstructions: 3 layers differ' 'FAILED, 4 differences'; do \
	  grep -qF "$$fault" $(HANDOFF_WORK)/compare_fails.log || { echo "abstract comparison missed: $$fault"; exit 1; }; \
	done
	@echo "abstract comparison failed on $(HANDOFF_CASE), as it must"

# floorplan, pin, macro and scan targets on the placed design
PLACE_CHECK ?= scripts/check_floorplan.py
place-check: $(PLACED_DEF)
	python3 $(PLACE_CHECK) $(PLACED_DEF) $(if $(VARIANT),--layout $(VARIANT))

# a copy of the placed DEF with the last data macro turned to face west as the first does must fail
# the data macro rule
.PHONY: place-check-fails
place-check-fails: $(PLACED_DEF)
	@mkdir -p $(BUILD)/place_cases
	@python3 tests/flow/turn_macro.py $(PLACED_DEF) $(firstword $(MACROS)) -o $(BUILD)/place_cases/turned.def
	@python3 $(PLACE_CHECK) $(BUILD)/place_cases/turned.def --floorplan $(PNR_DIR)/scan_swap.def $(if $(VARIANT),--layout $(VARIANT)) \
	  > $(BUILD)/place_cases/turned.log; status=$$?; \
	grep -E '^FAIL' $(BUILD)/place_cases/turned.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  data macros' $(BUILD)/place_cases/turned.log; then \
	  echo "floorplan check did not fail on a data macro turned round (exit $$status)"; exit 1; \
	fi
	@echo "floorplan check failed on a data macro turned round, as it must"

# a square die must fail the 3:2 outline rule; the case is its own floorplan, as it has no scan swap
# beside it
FLOORPLAN_CASE := tests/cases/floorplan/square_die.def
.PHONY: place-check-square-fails
place-check-square-fails:
	@mkdir -p $(BUILD)/place_cases
	@python3 $(PLACE_CHECK) $(FLOORPLAN_CASE) --floorplan $(FLOORPLAN_CASE) > $(BUILD)/place_cases/square_die.log; status=$$?; \
	grep -E '^FAIL' $(BUILD)/place_cases/square_die.log; \
	if [ $$status -ne 1 ] || grep -q '^FAIL  the check could not run' $(BUILD)/place_cases/square_die.log \
	    || ! grep -qxF 'FAIL  outline: die 150.00 x 150.00 um, 1.000 to 1 (3:2 within 1%)' $(BUILD)/place_cases/square_die.log; then \
	  echo "floorplan check did not fail on the square outline of $(FLOORPLAN_CASE) (exit $$status)"; exit 1; \
	fi
	@echo "floorplan check failed on $(FLOORPLAN_CASE), as it must"

# signal pins against the base's: the same names, each on the same layer and die edge, in the same
# order along the edge
PIN_REFERENCE_DIR := build/pnr
SWAPPED_PINS := lsu_addr[5] lsu_addr[6]
.PHONY: pin-compare pin-compare-final pin-compare-fails
pin-compare: $(PLACED_DEF)
	python3 scripts/compare_pins.py $(PIN_REFERENCE_DIR)/detail_place.def $(PLACED_DEF)

pin-compare-final: $(PNR_DIR)/final.def
	python3 scripts/compare_pins.py $(PIN_REFERENCE_DIR)/final.def $(PNR_DIR)/final.def

# a copy of the placed DEF with two west pins on M4 exchanged must fail on their order alone
pin-compare-fails: $(PLACED_DEF)
	@mkdir -p $(BUILD)/place_cases
	@python3 tests/flow/swap_pins.py $(PLACED_DEF) '$(word 1,$(SWAPPED_PINS))' '$(word 2,$(SWAPPED_PINS))' \
	  -o $(BUILD)/place_cases/swapped_pins.def
	@python3 scripts/compare_pins.py $(PIN_REFERENCE_DIR)/detail_place.def $(BUILD)/place_cases/swapped_pins.def \
	  > $(BUILD)/place_cases/swapped_pins.log; status=$$?; \
	cat $(BUILD)/place_cases/swapped_pins.log; \
	if [ $$status -ne 1 ] || ! grep -F 'edge: order departs from the reference at position' $(BUILD)/place_cases/swapped_pins.log \
	    | grep -qF -e ': $(word 1,$(SWAPPED_PINS)) where' -e ': $(word 2,$(SWAPPED_PINS)) where'; then \
	  echo "pin comparison did not fail on $(SWAPPED_PINS) exchanged (exit $$status)"; exit 1; \
	fi
	@echo "pin comparison failed on two swapped pins, as it must"

# spare cells: the DEF of every stage from their insertion on, against the record made when they
# were fixed; spares-check takes the placement stages, spares-final the routed ones as well
SPARE_RECORD := $(PNR_DIR)/spares.txt
SPARE_CASE := tests/cases/spares
SPARE_WORK := $(BUILD)/spares
.PHONY: spares-check spares-final spares-check-fails spare-list spare-list-case

spares-check: $(PLACED_DEF)
	python3 scripts/check_spares.py --record $(SPARE_RECORD) $(patsubst %,$(PNR_DIR)/%.def,$(filter $(FLOW_STAGES),$(SPARE_STAGES)))

spares-final: $(ROUTED)
	python3 scripts/check_spares.py --record $(SPARE_RECORD) $(patsubst %,$(PNR_DIR)/%.def,$(SPARE_STAGES))

# a spare moved, one resized and one with an input taken off its tie net, each against the record
# of two groups; the same groups in place must pass
spares-check-fails: $(PLATFORM_MANIFEST)
	@mkdir -p $(SPARE_WORK)
	@python3 scripts/check_spares.py --record $(SPARE_CASE)/record.txt $(SPARE_CASE)/in_place.def > $(SPARE_WORK)/in_place.log \
	  || { cat $(SPARE_WORK)/in_place.log; echo "spares check failed $(SPARE_CASE)/in_place.def, which has every spare in place"; exit 1; }
	@for case in 'moved:moved: spare_x3_y0_nand2 at (74.088, 12.150)' 'resized:resized: spare_x7_y0_nor2_0 is NOR2x2_ASAP7_75t_R' \
	    'untied:untied: spare_x3_y0_nand2/B is on no net'; do \
	  name=$${case%%:*}; \
	  python3 scripts/check_spares.py --record $(SPARE_CASE)/record.txt $(SPARE_CASE)/$$name.def > $(SPARE_WORK)/$$name.log; status=$$?; \
	  cat $(SPARE_WORK)/$$name.log; \
	  if [ $$status -ne 1 ]; then echo "spares check did not fail on $(SPARE_CASE)/$$name.def (exit $$status)"; exit 1; fi; \
	  grep -qF "$${case#*:}" $(SPARE_WORK)/$$name.log || { echo "spares check missed: $${case#*:}"; exit 1; }; \
	done
	@echo "spares check failed on the moved, the resized and the untied spare in $(SPARE_CASE), as it must"

# hand-off list of the spare cells, with those that a metal change's connection list names marked
SPARE_LIST_DEF ?= $(PNR_DIR)/final.def
CONNECTIONS ?=
spare-list: $(SPARE_LIST_DEF)
	python3 scripts/spare_list.py $(SPARE_LIST_DEF) $(if $(CONNECTIONS),--connections $(CONNECTIONS)) --out $(PNR_DIR)/spare_list.txt

# the planted connection list uses one spare gate and both cells of a revision pair, and names a
# cell of the logic; a list with a line cut short must be refused
spare-list-case: $(PLATFORM_MANIFEST)
	@mkdir -p $(SPARE_WORK)
	python3 scripts/spare_list.py $(SPARE_CASE)/in_place.def --connections $(SPARE_CASE)/connections.txt --out $(SPARE_WORK)/case_list.txt
	@grep '^  .* used ' $(SPARE_WORK)/case_list.txt
	@for name in spare_x3_y0_and2 'u_apb_regs.g_metal_revision[0].u_tie.u_tie_high' 'u_apb_regs.g_metal_revision[0].u_tie.u_tie_low'; do \
	  grep -F " $$name " $(SPARE_WORK)/case_list.txt | grep -q ' used ' || { echo "spare list did not mark $$name"; exit 1; }; \
	done
	@test $$(grep -c '^  .* used ' $(SPARE_WORK)/case_list.txt) -eq 3 || { echo "spare list marked other cells"; exit 1; }
	@if python3 scripts/spare_list.py $(SPARE_CASE)/in_place.def --connections $(SPARE_CASE)/cut_short.txt > /dev/null 2>&1; then \
	  echo "spare list read $(SPARE_CASE)/cut_short.txt"; exit 1; \
	fi
	@echo "spare list marked the three cells that $(SPARE_CASE)/connections.txt names, and refused $(SPARE_CASE)/cut_short.txt"

# metal revision bits: each apb_prdata[k] register reads its bit net, both cells of every tie pair
# are kept, and in a layout they stand side by side
REVISION_CHECK := python3 scripts/check_revision.py --top $(TOP)
REVISION_CASE := tests/cases/revision
.PHONY: revision-synth revision-placed revision-final revision-check-fails

revision-synth: $(SYNTH_NETLIST)
	$(REVISION_CHECK) --netlist $(SYNTH_NETLIST)

revision-placed: $(PLACED_NETLIST) $(PLACED_DEF)
	$(REVISION_CHECK) --netlist $(PLACED_NETLIST) --def $(PLACED_DEF)

revision-final: $(PNR_DIR)/final.v $(PNR_DIR)/final.def
	$(REVISION_CHECK) --netlist $(PNR_DIR)/final.v --def $(PNR_DIR)/final.def

# a missing TIEHI, a register that reads another tie cell, a pair placed apart, and bit 0 on its
# TIELO where metal revision 0x01 is asked for
revision-check-fails: $(PLATFORM_MANIFEST)
	@mkdir -p $(SPARE_WORK)
	@$(REVISION_CHECK) --metal-revision 0x01 --netlist $(REVISION_CASE)/l1pf.v --def $(REVISION_CASE)/l1pf.def \
	  > $(SPARE_WORK)/revision_fails.log; status=$$?; \
	cat $(SPARE_WORK)/revision_fails.log; \
	if [ $$status -ne 1 ]; then echo "revision check did not fail on $(REVISION_CASE) (exit $$status)"; exit 1; fi; \
	for fault in 'bit 2: u_apb_regs.g_metal_revision[2].u_tie.u_tie_high is missing' \
	    'bit 5: u_apb_regs.metal_revision[5] does not reach' 'bit 3: tie cells at (158.868, 4.860) and (156.708, 4.860), not side by side' \
	    'bit 0: u_apb_regs.metal_revision[0] reads its TIELO, metal revision 0x01 wants its TIEHI'; do \
	  grep -qF "$$fault" $(SPARE_WORK)/revision_fails.log || { echo "revision check missed: $$fault"; exit 1; }; \
	done
	@echo "revision check failed on $(REVISION_CASE), as it must"

# threshold flavours: slvt at most 28% of cells, flops and clock gates in lvt
vt-check: $(PLACED_NETLIST)
	python3 scripts/check_vt.py $(PLACED_NETLIST)

vt-check-fails:
	@if python3 scripts/check_vt.py tests/cases/vt/slvt_heavy.v > /dev/null 2>&1; then \
	  echo "flavour check passed tests/cases/vt/slvt_heavy.v"; exit 1; \
	fi
	@echo "flavour check failed on tests/cases/vt/slvt_heavy.v, as it must"

vt-final: $(PNR_DIR)/final.v
	python3 scripts/check_vt.py $(PNR_DIR)/final.v

# utilization after routing and the hold cells of the routed netlist
.PHONY: area-final area-final-fails
area-final: $(PNR_DIR)/final.def $(PNR_DIR)/final.v
	python3 scripts/report_area.py $(PNR_DIR)/final.def $(PNR_DIR)/final.v

area-final-fails:
	@if python3 scripts/report_area.py tests/cases/area/no_rows.def tests/cases/vt/slvt_heavy.v > /dev/null 2>&1; then \
	  echo "area report read tests/cases/area/no_rows.def, which has no rows"; exit 1; \
	fi
	@echo "area report failed on tests/cases/area/no_rows.def, as it must"

# the flow's checks on constraints, endpoints, supplies and macros, each seen
# to stop on a fault planted in the placed design
flow-checks-fail: $(PLACED_DEF)
	$(FLOW_CHECKS_CMD)
	@grep -E '^(pass|FAIL|flow checks)' $(PNR_DIR)/check_faults.log

# release check
release-check: $(PLATFORM_MANIFEST) $(SYNTH_NETLIST)
	python3 scripts/check_release.py --platform $(PLATFORM_DIR) $(SYNTH_NETLIST) \
		$$(find $(PNR_DIR) $(ECO_PNR_DIR) -maxdepth 1 \( -name 'final.v' -o -name '*.def' -o -name '*.gds' \) 2>/dev/null | sort)

# each case holds the withdrawn shape, so the check must fail on it
release-check-fails:
	@for case in tests/cases/release/*; do \
	  if python3 scripts/check_release.py $$case > /dev/null 2>&1; then \
	    echo "release check passed $$case, which instantiates the withdrawn shape"; exit 1; \
	  fi; \
	done
	@echo "release check failed on every case in tests/cases/release, as it must"

# equivalence of the last netlist of the layout with the rtl, scan held off, so that the gated scan
# outputs must be 0 as the rtl drives them
EQ_DIR := $(BUILD)/eq
EQ_NETLIST ?= $(PLACED_NETLIST)

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call stamp,$(RTL_FILES) $(EQ_NETLIST) $(SYNTH_NETLIST) $(EQ_JOB),$(REF_CMD) $(EQ_CMD))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	$(REF_CMD)
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/st
	$(EQ_JOB_CMD)
	$(EQ_CMD)
	cp $(EQ_DIR)/inputs.sha256 $@

# testbench
BENCH_TOP := $(shell jq -r '.bench.top' $(DESIGN))
BENCH_FILES := $(wildcard $(shell jq -r '.bench.files[]' $(DESIGN)))
BENCH_DIR := $(BUILD)/bench
VERILATED := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

bench: bench-verilator bench-simulator

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP) $(DEFINES))

$(VERILATED): $(BENCH_DIR)/inputs.sha256
	verilator --binary --timing -Wno-fatal -j 8 --top-module $(BENCH_TOP) -Mdir $(@D) -o V$(BENCH_TOP) \
		$(addprefix -D,$(DEFINES)) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(VERILATED)
	python3 scripts/run_bench.py --logs $(BENCH_DIR)/verilator -- $(VERILATED)

bench-simulator:
	python3 scripts/run_bench.py --logs $(BENCH_DIR)/simulator -- $(SIM_CMD)

# scan shift on the last netlist of the layout: each chain traced to its output gate and against the
# stitch record, then flushed in shift mode; final.v once routing has run, else the placed netlist.
# The clock tree stage stitches the chains again, so a netlist from it on takes that stage's record
# and the placed netlist the placement's
DFT_DIR := $(BUILD)/dft
SCAN_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/final.v) $(PNR_DIR)/detail_place.v)
ROUTED_SCAN_RECORD := $(PNR_DIR)/scan_chains.txt
PLACED_SCAN_RECORD := $(PNR_DIR)/scan_chains_placed.txt
SCAN_RECORD ?= $(if $(filter $(PLACED_NETLIST),$(SCAN_NETLIST)),$(PLACED_SCAN_RECORD),$(ROUTED_SCAN_RECORD))
SCAN_SWAP := tests/cases/scan/swap_in_chain.txt
MACRO_MODELS := $(wildcard tb/macros/*.sv)
GATE_MODELS := --lib-dir $(LIB_DIR) --model tb/cells/ICGx1_ASAP7_75t_L.v $(addprefix --macro ,$(MACRO_MODELS))
SCAN_INPUTS = --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) $(GATE_MODELS) --bench tests/scan/scan_shift_tb.sv

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_INPUTS) --out $(DFT_DIR)/scan -- $(SCAN_SIM_CMD)

# two scan inputs swapped in a copy of the netlist; the flush itself must fail, not only the trace
scan-shift-fails:
	@mkdir -p $(DFT_DIR)
	@python3 scripts/scan_shift.py $(SCAN_INPUTS) --swap $(SCAN_SWAP) --out $(DFT_DIR)/scan_swapped \
	  -- $(SCAN_SIM_CMD) | tee $(DFT_DIR)/scan_swapped.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || ! grep -q '^flush FAILED' $(DFT_DIR)/scan_swapped.log; then \
	  echo "scan shift did not fail on $(SCAN_SWAP) (exit $$status)"; exit 1; \
	fi
	@echo "scan shift failed on $(SCAN_SWAP), as it must"

# four-state reset runs of the rtl, the synthesized netlist and the last netlist of the layout from an
# unknown start; the scan outputs must be known too
RESET_DIR := $(DFT_DIR)/reset
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(SCAN_NETLIST)
RESET_BREAK := tests/cases/reset/apb_pready_no_reset.patch
RESET_INPUTS = --rtl $(RTL_FILES) $(wildcard tb/cells/*.v) $(GATE_MODELS) --bench tests/reset/reset_xcheck_tb.sv

reset-xcheck: $(RESET_NETLISTS)
	python3 scripts/reset_xcheck.py $(RESET_INPUTS) $(addprefix --netlist ,$(RESET_NETLISTS)) --out $(RESET_DIR) \
		-- $(RESET_SIM_CMD)

# the rtl with the reset of apb_pready taken out must leave it unknown
reset-xcheck-fails:
	@mkdir -p $(DFT_DIR)
	@python3 scripts/reset_xcheck.py $(RESET_INPUTS) --patch $(RESET_BREAK) --out $(RESET_DIR)_broken \
	  -- $(RESET_SIM_CMD) | tee $(DFT_DIR)/reset_broken.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 1 ] || ! grep -q 'apb_pready is x' $(DFT_DIR)/reset_broken.log; then \
	  echo "reset check did not fail on $(RESET_BREAK) (exit $$status)"; exit 1; \
	fi
	@echo "reset check failed on $(RESET_BREAK), as it must"

# a copy of the placed netlist with the output gate of the planted case's chain bypassed: the trace
# and the reset check must each fail on it
BYPASS_DIR := $(DFT_DIR)/bypass
SCAN_UNGATED := tests/cases/scan/ungated_output.txt
.PHONY: scan-shift-ungated-fails reset-xcheck-ungated-fails

$(BYPASS_DIR)/ungated.v: $(PLACED_NETLIST) tests/scan/bypass_scan_gate.py $(SCAN_UNGATED)
	@mkdir -p $(@D)
	python3 tests/scan/bypass_scan_gate.py $< $(SCAN_UNGATED) -o $@ > $@.log

scan-shift-ungated-fails: $(BYPASS_DIR)/ungated.v
	@python3 scripts/scan_shift.py --netlist $< --record $(PLACED_SCAN_RECORD) $(GATE_MODELS) --bench tests/scan/scan_shift_tb.sv \
	  --out $(DFT_DIR)/scan_ungated -- $(SCAN_SIM_CMD) | tee $(DFT_DIR)/scan_ungated.log; status=$${PIPESTATUS[0]}; \
	chain=$$(grep -v '^#' $(SCAN_UNGATED) | tr -d ' '); \
	if [ $$status -ne 1 ] || ! grep -qF "FAULT chain $$chain: scan_out[$$chain] is not gated with scan_en" \
	    $(DFT_DIR)/scan_ungated.log; then \
	  echo "scan shift did not fail on $(SCAN_UNGATED) (exit $$status)"; exit 1; \
	fi
	@echo "scan shift failed on $(SCAN_UNGATED), as it must"

reset-xcheck-ungated-fails: $(BYPASS_DIR)/ungated.v
	@python3 scripts/reset_xcheck.py $(RESET_INPUTS) --netlist $< --out $(RESET_DIR)_ungated \
	  -- $(RESET_SIM_CMD) | tee $(DFT_DIR)/reset_ungated.log; status=$${PIPESTATUS[0]}; \
	chain=$$(grep -v '^#' $(SCAN_UNGATED) | tr -d ' '); \
	if [ $$status -ne 1 ] || ! grep -qF "scan_out[$$chain] is x" $(DFT_DIR)/reset_ungated.log; then \
	  echo "reset check did not fail on $(SCAN_UNGATED) (exit $$status)"; exit 1; \
	fi
	@echo "reset check failed on $(SCAN_UNGATED), as it must"

# chain order: every link of the routed chains joins flops of one leaf net or of sibling leaves, but
# for a bounded few, and the layout follows the record; the planted record interleaves three leaves
SCAN_ORDER_DEF ?= $(PNR_DIR)/final.def
SCAN_ORDER_CASE := tests/cases/scan

scan-order: $(SCAN_ORDER_DEF)
	python3 scripts/check_scan_order.py $(SCAN_ORDER_DEF) --record $(ROUTED_SCAN_RECORD)

scan-order-fails:
	@mkdir -p $(DFT_DIR)
	@python3 scripts/check_scan_order.py $(SCAN_ORDER_CASE)/order_small.def --record $(SCAN_ORDER_CASE)/order_interleaved.txt \
	  > $(DFT_DIR)/order_fails.log; status=$$?; \
	cat $(DFT_DIR)/order_fails.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'leaf clk1 comes back at flop 3 f2' $(DFT_DIR)/order_fails.log \
	    || ! grep -qF '3 links join flops whose leaves are not siblings' $(DFT_DIR)/order_fails.log; then \
	  echo "scan order check did not fail on $(SCAN_ORDER_CASE)/order_interleaved.txt (exit $$status)"; exit 1; \
	fi
	@echo "scan order check failed on $(SCAN_ORDER_CASE)/order_interleaved.txt, as it must"

# requirement 7: the workload with the layout's data array and with a model
# of the withdrawn shape gives the same outputs in every cycle
WITHDRAWN_DIR := $(BUILD)/withdrawn
WITHDRAWN_RTL := $(filter-out rtl/l1pf_data_array.sv,$(RTL_FILES)) $(WITHDRAWN_DIR)/l1pf_data_array.sv \
	tests/withdrawn/fakeram_256x128.sv
WORKLOAD := +test=workload +trace_outputs +period_ns=$(shell jq -r '.clocks[0].period_ns' $(DESIGN))

withdrawn-compare: withdrawn-compare-fails
	@mkdir -p $(WITHDRAWN_DIR)
	python3 scripts/make_withdrawn_array.py rtl/l1pf_data_array.sv $(WITHDRAWN_DIR)/l1pf_data_array.sv \
	  $(addprefix --define ,$(DEFINE_NAMES))
	$(call trace_workload,$(WITHDRAWN_DIR)/released,$(RTL_FILES)) > $(WITHDRAWN_DIR)/released.log
	$(call trace_workload,$(WITHDRAWN_DIR)/withdrawn,$(WITHDRAWN_RTL)) > $(WITHDRAWN_DIR)/withdrawn.log
	python3 scripts/compare_traces.py $(WITHDRAWN_DIR)/released.log $(WITHDRAWN_DIR)/withdrawn.log

# two traces that differ in one output must fail the comparison
withdrawn-compare-fails:
	@if python3 scripts/compare_traces.py tests/cases/withdrawn/released.log tests/cases/withdrawn/withdrawn_differs.log > /dev/null 2>&1; then \
	  echo "trace comparison passed two traces that differ"; exit 1; \
	fi
	@echo "trace comparison failed on tests/cases/withdrawn, as it must"

# floorplan pictures in doc/, drawn from the base's routed DEF: macros named, registers coloured by unit,
# pins by interface; the committed pictures are made by this target
PICTURE_LEFS := $(foreach lef,$(addprefix asap7sc7p5t_28_,L_1x_220121a R_1x_220121a SL_1x_220121a) $(MACROS),--lef $(PLATFORM_DIR)/lef/$(lef).lef)

PICTURE_DEF := $(PNR_DIR)/final.def
PICTURE_TITLE_BASE := l1pf release 1.3, base revision 2, routed (wires not shown)
PICTURE_TITLE_WIDE := l1pf_w256 release 1.4, wide-memory layout, routed (wires not shown)
PICTURE_TITLE_COMPACT := l1pf_compact release 1.6, compact outline revision 2, routed (wires not shown)
PICTURE_TITLE := $(if $(filter compact,$(VARIANT)),$(PICTURE_TITLE_COMPACT),$(if $(VARIANT),$(PICTURE_TITLE_WIDE),$(PICTURE_TITLE_BASE)))
PICTURE_NAME := $(if $(VARIANT),_$(VARIANT))

pictures: $(PICTURE_DEF)
	python3 scripts/draw_floorplan.py $(PICTURE_DEF) doc/layout$(PICTURE_NAME).png $(PICTURE_LEFS) --width 900 --title "$(PICTURE_TITLE)"
	python3 scripts/draw_floorplan.py $(PICTURE_DEF) doc/floorplan$(PICTURE_NAME).png $(PICTURE_LEFS) --width 1800 --title "$(PICTURE_TITLE)"

# congestion of the placed design: the router's usage by layer and its tightest gcells, and a map
# drawn from the open global router's run on the placed DEF, over the macros
CONGESTION_DIR := $(BUILD)/congestion
CONGESTION_PICTURE ?= $(CONGESTION_DIR)/congestion.png
CONGESTION_TITLE ?= l1pf$(if $(VARIANT),_$(VARIANT)), placed, routing usage at global route
.PHONY: congestion

congestion: $(PLACED_DEF)
	@mkdir -p $(CONGESTION_DIR)
	$(CONGESTION_CMD)
	@sed -n '/Final congestion report/,/GRT-0018/p' $(PNR_DIR)/congestion.log
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) MAP_MACROS="$(MACROS)" MAP_DEF=$(PLACED_DEF) \
	  MAP_DUMP=$(CONGESTION_DIR)/map.csv openroad -gui -no_splash scripts/congestion_dump.tcl > $(CONGESTION_DIR)/map.log 2>&1 \
	  || { tail -5 $(CONGESTION_DIR)/map.log; exit 1; }
	python3 scripts/draw_congestion.py $(CONGESTION_DIR)/map.csv $(PLACED_DEF) $(CONGESTION_PICTURE) \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS))) --title "$(CONGESTION_TITLE)"

# hold cells and power by group
# the hold cells of a routed layout (HOLD_PNR) by what they pad, timed at FF on sign-off's
# extraction (HOLD_SIGNOFF, the run of a base level); each stage's hold view of every endpoint
# against that extraction; and sign-off's instance power by group at the levels of POWER_SIGNOFF.
# Hold does not depend on the period, so every session runs at the flow's period
HOLD_DIR := $(BUILD)/hold
HOLD_PNR ?= $(PNR_DIR)
HOLD_SIGNOFF ?= $(BUILD)/signoff/$(LEVEL)
HOLD_UNDER ?= 30
HOLD_CASES := tests/cases/hold
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_PNR ?= $(HOLD_PNR)
POWER_LEVELS ?= $(foreach level,$(LEVEL) $(FAST_LEVEL),$(level)=$(POWER_SIGNOFF)/$(level)=$(POWER_PNR)/final.v)
.PHONY: hold-timing hold-cells hold-gap power-groups hold-checks-fail

# the final layout on sign-off's extraction, each stage's database on its own parasitics, and the
# final layout on the tree and route stages' estimates, which isolates the parasitics from the
# cells that later stages add
hold-timing:
	@mkdir -p $(HOLD_DIR)
	$(call hold_session,signoff,$(HOLD_PNR)/final.odb,$(HOLD_SIGNOFF)/parasitics/FF.spef)
	$(call hold_session,cts,$(HOLD_PNR)/cts.odb,placement)
	$(call hold_session,route,$(HOLD_PNR)/route.odb,global_route)
	$(call hold_session,eco,$(HOLD_PNR)/final.odb,$(HOLD_PNR)/eco.spef)
	$(call hold_session,final_placement,$(HOLD_PNR)/final.odb,placement)
	$(call hold_session,final_global_route,$(HOLD_PNR)/final.odb,global_route)

# each hold cell of a routed layout traced to the clock paths of the registers that its path launches
# from and captures in, at FF and SS on sign-off's extraction, into TRACE_DIR; hold-trace-summary
# compares two such folders (TRACE_LAYOUTS, NAME=FOLDER each, the earlier layout first)
TRACE_DIR ?= $(HOLD_DIR)/trace
TRACE_LAYOUTS ?=
.PHONY: hold-trace hold-trace-summary hold-trace-fails

hold-trace:
	@mkdir -p $(TRACE_DIR)
	$(call trace_session,fast,FF)
	$(call trace_session,slow,SS)

hold-trace-summary:
	python3 scripts/hold_trace.py --corner "FF, sign-off's extraction" --routes 8 $(addsuffix /fast,$(TRACE_LAYOUTS))
	python3 scripts/hold_trace.py --corner "SS, sign-off's extraction" --routes 8 $(addsuffix /slow,$(TRACE_LAYOUTS))

# a trace with a row cut short and one without a column must each fail
hold-trace-fails:
	@for case in unparsed missing; do \
	  if python3 scripts/hold_trace.py --corner case good=tests/cases/hold_trace/good bad=tests/cases/hold_trace/$$case \
	      > $(BUILD)/hold_trace_$$case.log 2>&1; then \
	    echo "hold trace read tests/cases/hold_trace/$$case"; exit 1; \
	  fi; \
	done
	@echo "hold trace failed on tests/cases/hold_trace/unparsed and missing, as it must"

hold-cells: hold-timing
	python3 scripts/hold_classes.py $(HOLD_DIR)/signoff/hold_cells.tsv $(HOLD_DIR)/signoff/scan_links.tsv \
	  --chains $(HOLD_PNR)/scan_chains.txt --netlist $(HOLD_PNR)/final.v --earlier $(HOLD_DIR)/cts/hold_cells.tsv \
	  --out $(HOLD_DIR)/signoff > $(HOLD_DIR)/classes.txt || { cat $(HOLD_DIR)/classes.txt; exit 1; }
	@cat $(HOLD_DIR)/classes.txt

hold-gap: hold-timing
	python3 scripts/hold_gap.py $(HOLD_DIR)/signoff/endpoints.tsv --under $(HOLD_UNDER) \
	  $(foreach stage,cts route eco final_placement final_global_route,$(stage)=$(HOLD_DIR)/$(stage)/endpoints.tsv) \
	  > $(HOLD_DIR)/gap.txt || { cat $(HOLD_DIR)/gap.txt; exit 1; }
	@cat $(HOLD_DIR)/gap.txt

power-groups:
	@mkdir -p $(HOLD_DIR)
	python3 scripts/power_groups.py $(POWER_LEVELS) > $(HOLD_DIR)/power.txt || { cat $(HOLD_DIR)/power.txt; exit 1; }
	@cat $(HOLD_DIR)/power.txt

# each must fail on its planted case, naming the fault: a hold cell whose worst path ends on a
# register of no unit, a stage that lacks an endpoint, an instance that the netlist lacks, and an
# extraction of another layout
hold-checks-fail: $(PLACED_DB)
	@mkdir -p $(HOLD_DIR)/cases
	@python3 scripts/hold_classes.py $(HOLD_CASES)/cells.tsv $(HOLD_CASES)/links.tsv --chains $(HOLD_CASES)/chains.txt \
	  --netlist $(HOLD_CASES)/cells.v --out $(HOLD_DIR)/cases > $(HOLD_DIR)/cases/classes.log 2>&1; \
	status=$$?; cat $(HOLD_DIR)/cases/classes.log; \
	test $$status -ne 0 && grep -qF 'hold cell hold2 cannot be classified: _104_ lies in no unit' $(HOLD_DIR)/cases/classes.log
	@python3 scripts/hold_gap.py $(HOLD_CASES)/signoff_endpoints.tsv stage=$(HOLD_CASES)/stage_endpoints.tsv \
	  > $(HOLD_DIR)/cases/gap.log 2>&1; \
	status=$$?; cat $(HOLD_DIR)/cases/gap.log; \
	test $$status -ne 0 && grep -qF 'lacks 1 endpoints that sign-off times, such as _104_/D' $(HOLD_DIR)/cases/gap.log
	@python3 scripts/power_groups.py case=$(HOLD_CASES)/level=$(HOLD_CASES)/cells.v > $(HOLD_DIR)/cases/power.log 2>&1; \
	status=$$?; cat $(HOLD_DIR)/cases/power.log; \
	test $$status -ne 0 && grep -qF 'hold3 of $(HOLD_CASES)/level/power/instances.tsv is not in' $(HOLD_DIR)/cases/power.log
	@if $(call hold_run,cases/spef,$(PLACED_DB),$(HOLD_CASES)/no_nets.spef) 2> /dev/null; then \
	  echo "hold cells: the session took an extraction of no net"; exit 1; fi; \
	grep -E 'loaded drivers have no parasitics' $(HOLD_DIR)/cases/spef.log | cut -c1-120
	@echo "hold checks failed on every planted case, as they must"

# static drop estimate of a layout
# sign-off's feed points and macro estimates, and the instance power of a sign-off power run;
# IR_SCALE scales its dynamic power to the clock of the layout (1000/900 for a 900 MHz run).
# IR_STAGE gives a placed stage in place of the routed layout, for a grid judged before routing;
# cells that the power file does not name take the mean of their master there
IR_DIR := $(BUILD)/ir_estimate
IR_POWER ?= $(BUILD)/signoff/$(lastword $(LEVEL) $(FAST_LEVEL))/power/instances.tsv
IR_SCALE ?= 1.0
IR_STAGE ?= final
FEEDS := signoff/l1pf$(if $(filter compact,$(VARIANT)),_compact)_feeds.toml
.PHONY: ir-estimate feed-points

# sign-off's feed points, from the layout's M9 straps: a 30 um array from 15 um inside the die's
# corner in the base, and centred on the core (6 and 9 um inside it) in the compact layout
FEED_FIRST := $(if $(filter compact,$(VARIANT)),9.24 11.16,15 15)

feed-points: $(PNR_DIR)/final.def
	python3 scripts/feed_points.py $< $(FEEDS) --first $(FEED_FIRST)

ir-estimate: $(PNR_DIR)/$(IR_STAGE).odb
	@mkdir -p $(IR_DIR)
	IR_DB=$< IR_POWER=$(IR_POWER) IR_SCALE=$(IR_SCALE) IR_OUT=$(IR_DIR) IR_FEEDS=$(FEEDS) \
	  IR_LIMITS=signoff/$(lastword $(LEVEL) $(FAST_LEVEL)).limits.toml $(IR_ESTIMATE_CMD)
	@cat $(IR_DIR)/summary.txt

# worst paths of the four groups that failed at 1.0 ns on release 1.0's layout, timed on
# sign-off's slow-corner extraction of a layout (REPORT_DB, REPORT_SPEF) at the flow's period
GROUPS_DIR := $(BUILD)/groups
REPORT_DB ?= $(PNR_DIR)/final.odb
REPORT_SPEF ?= $(BUILD)/signoff/$(lastword $(LEVEL) $(FAST_LEVEL))/parasitics/SS.spef
.PHONY: report-groups report-macro-clocks

report-groups:
	@mkdir -p $(GROUPS_DIR)
	CORE_PERIOD_PS=$(FLOW_PERIOD_PS) REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) $(GROUPS_CMD)
	@grep -E '^(group|failing|worst|tns)' $(GROUPS_DIR)/groups.log

# each macro's clock arrival against its launching registers, on a layout (REPORT_DB) and sign-off's
# extraction of it at SS and FF (REPORT_SIGNOFF, a sign-off run's folder)
REPORT_SIGNOFF ?= $(BUILD)/signoff/$(lastword $(LEVEL) $(FAST_LEVEL))

report-macro-clocks:
	@mkdir -p $(GROUPS_DIR)
	@for corner in SS FF; do \
	  REPORT_CORNER=$$corner REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SIGNOFF)/parasitics/$$corner.spef \
	    CORE_PERIOD_PS=$(FLOW_PERIOD_PS) $(MACRO_CLOCKS_CMD) || exit 1; \
	  sed -n '/^macro clock arrival/,$$p' $(GROUPS_DIR)/macro_clocks_$$corner.log | grep -v '^\[' ; \
	done

# trial metal change
# metal revision bit 0 set on base revision 2, to prove the metal-change machinery; it is signed
# off as its own level and never shipped. Its rtl and model changes are a patch, applied to a
# copy of rtl/, model/ and tb/ whose files eco/design.json names
ECO_DIR := $(BUILD)/trial
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCH := eco/trial.patch
.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied.sha256

$(ECO_DIR)/source_inputs.sha256: FORCE
	$(call stamp,$(ECO_PATCH) $$(find rtl model tb -type f | sort),patch -p1)

$(ECO_SOURCE)/applied.sha256: $(ECO_DIR)/source_inputs.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	cp $< $@

# the reference netlist of the change: the patched copy synthesized as the base was
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/applied.sha256 $(PLATFORM_MANIFEST) FORCE
	$(call stamp,$(ECO_SOURCE)/applied.sha256 $(FUNC_SDC) tools/synth.tcl $(PLATFORM_MANIFEST),$(ECO_SYNTH_CMD))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(ECO_SYNTH_CMD)

# the scan shift and reset checks of the change's final netlist, whose scan outputs the base
# gates; the chains are the base's, so the base's stitch record holds
ECO_NETLIST ?= $(ECO_DIR)/pnr/final.v
ECO_GATE_MODELS = --lib-dir $(LIB_DIR) --model $(ECO_SOURCE)/tb/cells/ICGx1_ASAP7_75t_L.v \
	$(addprefix --macro ,$(wildcard $(ECO_SOURCE)/tb/macros/*.sv))
.PHONY: eco-scan-shift eco-reset-xcheck

eco-scan-shift: $(ECO_NETLIST)
	python3 scripts/scan_shift.py --netlist $(ECO_NETLIST) --record $(ROUTED_SCAN_RECORD) $(GATE_MODELS) \
	  --bench tests/scan/scan_shift_tb.sv --out $(DFT_DIR)/trial_scan \
	  -- $(SCAN_SIM_CMD)

# the patched rtl, the reference netlist and the final netlist
eco-reset-xcheck: $(ECO_SOURCE)/applied.sha256 $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_NETLIST)
	python3 scripts/reset_xcheck.py --rtl $(ECO_RTL_FILES) $(wildcard $(ECO_SOURCE)/tb/cells/*.v) $(ECO_GATE_MODELS) \
	  --bench tests/reset/reset_xcheck_tb.sv --netlist $(ECO_SYNTH_DIR)/$(TOP).v --netlist $(ECO_NETLIST) \
	  --out $(DFT_DIR)/trial_reset -- $(RESET_SIM_CMD)

# the bound on the nets that the change routes again: those that its connection list touches in
# the base's routed netlist, which sign-off takes as connection_nets
ECO_CONNECTIONS := eco/trial.connections
CONNECTION_NETS = python3 scripts/connection_nets.py $(ECO_CONNECTIONS) $(PNR_DIR)/final.v
CONNECTIONS_CASE := tests/cases/connections
.PHONY: connection-nets connection-nets-fails

connection-nets: $(PNR_DIR)/final.v
	$(CONNECTION_NETS) --verbose
	@count=$$($(CONNECTION_NETS)) || exit 1; \
	bound=$$(sed -n '/figure = "nets_rerouted"/{n;s/^max = //p}' $(ECO_CONFIG)); \
	if [ "$$count" != "$$bound" ]; then echo "the list touches $$count nets, the bound on nets routed again is '$$bound'"; exit 1; fi; \
	echo "the bound on nets routed again equals the $$count nets that the list touches"

# the planted list touches five nets of its small netlist; a list naming a missing instance and
# one with an unparsed line must not be counted
connection-nets-fails:
	@count=$$(python3 scripts/connection_nets.py $(CONNECTIONS_CASE)/gate_output.connections $(CONNECTIONS_CASE)/base.v); \
	if [ "$$count" != 5 ]; then echo "connection count gave '$$count' on $(CONNECTIONS_CASE)/gate_output.connections, not 5"; exit 1; fi
	@for case in missing_instance unparsed; do \
	  if python3 scripts/connection_nets.py $(CONNECTIONS_CASE)/$$case.connections $(CONNECTIONS_CASE)/base.v; then \
	    echo "connection count read $(CONNECTIONS_CASE)/$$case.connections"; exit 1; \
	  fi; \
	done
	@echo "connection count gave 5 on the planted list and failed on the two bad ones, as it must"

# metal-only change on a routed base
# the connection list ECO_LIST is applied to final.odb and final.def of the
# base in ECO_BASE; only the nets whose pins change are routed again, in a
# scratch design read from the DEF with every other net held as special
# wiring, and the result is compared with the base section by section and
# layer by layer. ECO_FREE_NETS names nets to route again although their
# pins stay, where a held wire is in the way. The base is never built here:
# make route (or a frozen copy) provides it
ECO_BASE ?= $(PNR_DIR)
ECO_LIST ?= $(ECO_CONNECTIONS)
ECO_PNR_DIR ?= $(ECO_DIR)/pnr
ECO_FREE_NETS ?=
ECO_DONE := $(ECO_PNR_DIR)/eco_done
ECO_SCRIPTS := $(sort $(wildcard flow/metal_*.tcl)) flow/config.tcl flow/corners.tcl flow/stream_gds.py \
	scripts/def_text.py scripts/splice_def.py scripts/compare_gds.py scripts/eco_report.py
ECO_TIMING := $(foreach label,base eco,$(foreach mode,func shift,$(ECO_PNR_DIR)/timing_$(label)_$(mode).tsv))
.PHONY: eco eco-refusals eco-route-fails eco-checks-fail

eco: $(ECO_DONE)
	@cat $(ECO_PNR_DIR)/eco_report.txt

$(ECO_PNR_DIR)/eco_inputs.sha256: $(PLATFORM_MANIFEST) FORCE
	$(call stamp,$(addprefix $(ECO_BASE)/final.,odb def gds) $(ECO_LIST) $(ECO_SCRIPTS) \
	  $(wildcard constraints/*.sdc) $(PLATFORM_MANIFEST) tools/flow_hooks.tcl,$(ECO_THREADS) $(FLOW_PERIOD_PS) free: $(ECO_FREE_NETS))

# each step adds its wall time to step_times.txt
define eco_step
	@echo "eco: $(1)"
	@start=$$(date +%s%N); $(2) && echo "$(1) $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(ECO_PNR_DIR)/step_times.txt
endef

$(ECO_DONE): $(ECO_PNR_DIR)/eco_inputs.sha256
	find $(ECO_PNR_DIR) -mindepth 1 ! -name eco_inputs.sha256 -delete
	@echo "wall time of each step" > $(ECO_PNR_DIR)/step_times.txt
	$(call eco_step,apply,$(call metal_session,metal_eco,flow/metal_eco.tcl,ECO_BASE_DB=$(ECO_BASE)/final.odb ECO_BASE_DEF=$(ECO_BASE)/final.def ECO_LIST=$(ECO_LIST) ECO_FREE_NETS="$(ECO_FREE_NETS)"))
	$(call eco_step,route,$(call metal_session,metal_route,flow/metal_route.tcl,))
	$(call eco_step,splice,python3 scripts/splice_def.py $(addprefix $(ECO_PNR_DIR)/,patched.def held.def routed.def changed_nets.txt) -o $(ECO_PNR_DIR)/spliced.def)
	$(call eco_step,final views,$(call metal_session,metal_final,flow/metal_final.tcl,SPARE_RECORD=$(ECO_BASE)/spares.txt ECO_LIST=$(ECO_LIST)))
	@cmp $(ECO_PNR_DIR)/spliced.def $(ECO_PNR_DIR)/final.def || { echo "eco: final.def is not the spliced DEF"; exit 1; }
	$(call eco_step,gds comparison,python3 scripts/compare_gds.py $(ECO_BASE)/final.gds $(ECO_PNR_DIR)/final.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt -o $(ECO_PNR_DIR)/gds_compare.txt > /dev/null)
	$(call eco_step,timing of the base,$(call metal_timing,base,$(ECO_BASE)/final.odb,func) && $(call metal_timing,base,$(ECO_BASE)/final.odb,shift))
	$(call eco_step,timing of the change,$(call metal_timing,eco,$(ECO_PNR_DIR)/final.odb,func) && $(call metal_timing,eco,$(ECO_PNR_DIR)/final.odb,shift))
	python3 scripts/eco_report.py --title "metal change $(ECO_LIST) on $(ECO_BASE)" \
	  --base-def $(ECO_BASE)/final.def --def $(ECO_PNR_DIR)/final.def \
	  --nets $(ECO_PNR_DIR)/changed_nets.txt --removed $(ECO_PNR_DIR)/removed_nets.txt --changes $(ECO_PNR_DIR)/changes.txt \
	  --shapes-base $(ECO_PNR_DIR)/shapes_base.txt --shapes $(ECO_PNR_DIR)/shapes_eco.txt $(addprefix --timing ,$(ECO_TIMING)) \
	  --include $(ECO_PNR_DIR)/gds_compare.txt --include $(ECO_PNR_DIR)/step_times.txt -o $(ECO_PNR_DIR)/eco_report.txt > /dev/null \
	  || { tail -5 $(ECO_PNR_DIR)/eco_report.txt; exit 1; }
	cp $< $@

# the reference netlist and the layout of the trial, whose bit 0 reads its TIEHI
ECO_REVISION := 0x01
.PHONY: revision-eco
revision-eco: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.def
	$(REVISION_CHECK) --metal-revision $(ECO_REVISION) --netlist $(ECO_SYNTH_DIR)/$(TOP).v
	$(REVISION_CHECK) --metal-revision $(ECO_REVISION) --netlist $(ECO_PNR_DIR)/final.v --def $(ECO_PNR_DIR)/final.def

# lists that would add, remove, move or resize a cell, or touch a cell that
# is not a spare other than to move a pin, each applied to the placed design
# (the refusals come before any routing); every one must be refused with the
# reason that its '# refused:' line gives
ECO_CASES := tests/cases/eco
ECO_CHECK_DB ?= $(PLACED_DB)
ECO_CHECK_DEF ?= $(PLACED_DEF)

eco-refusals: $(PLACED_DB) $(PLACED_DEF)
	@failed=0; \
	for case in $(ECO_CASES)/refuse_*.connections; do \
	  name=$$(basename $$case .connections); out=$(BUILD)/eco_refusals/$$name; rm -rf $$out; mkdir -p $$out; \
	  reason=$$(sed -n 's/^# refused: //p' $$case); \
	  if [ -z "$$reason" ]; then echo "FAIL $$name: no '# refused:' line"; failed=$$((failed + 1)); \
	  elif $(ECO_REFUSAL_CMD); then echo "FAIL $$name: the list was applied"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$reason" $$out/metal_eco.log; then echo "FAIL $$name: refused, but not for '$$reason'"; failed=$$((failed + 1)); \
	  else echo "pass $$name: $$reason"; fi; \
	done; \
	test $$failed -eq 0 && echo "eco refusals: every planted list was refused"

# the route's own checks against planted faults, on the placed design
eco-route-fails: $(PLACED_DB)
	$(ECO_ROUTE_FAULTS_CMD)
	@grep -E '^(pass|FAIL|metal route checks)' $(BUILD)/eco_refusals/route_faults.log

# the splice, DEF and GDS comparisons against small planted cases; each must
# fail, naming what differs
eco-checks-fail: $(PLATFORM_MANIFEST)
	@mkdir -p $(BUILD)/eco_refusals
	@python3 scripts/splice_def.py $(addprefix $(ECO_CASES)/,small_patched.def small_held.def small_routed.def small_nets.txt) \
	  -o $(BUILD)/eco_refusals/small_spliced.def > $(BUILD)/eco_refusals/splice.log; status=$$?; \
	cat $(BUILD)/eco_refusals/splice.log; \
	if [ $$status -ne 1 ]; then echo "splice did not fail on $(ECO_CASES)/small_routed.def (exit $$status)"; exit 1; fi; \
	for fault in 'the held wiring changed while routing' 'n2 has other connections after routing'; do \
	  grep -qF "$$fault" $(BUILD)/eco_refusals/splice.log || { echo "splice missed: $$fault"; exit 1; }; \
	done
	@python3 scripts/eco_report.py --base-def $(ECO_CASES)/small_base.def --def $(ECO_CASES)/small_changed.def \
	  --nets $(ECO_CASES)/small_nets.txt --shapes-base $(ECO_CASES)/small_shapes_base.txt --shapes $(ECO_CASES)/small_shapes.txt \
	  > $(BUILD)/eco_refusals/report.log; status=$$?; \
	grep FAILED $(BUILD)/eco_refusals/report.log; \
	if [ $$status -ne 1 ]; then echo "eco report did not fail on $(ECO_CASES)/small_changed.def (exit $$status)"; exit 1; fi; \
	for fault in 'COMPONENTS differs' 'SPECIALNETS differs' "nets differ that the change does not name, such as ['n1']" \
	    'shapes change on M8'; do \
	  grep -qF "$$fault" $(BUILD)/eco_refusals/report.log || { echo "eco report missed: $$fault"; exit 1; }; \
	done
	@python3 scripts/compare_gds.py $(ECO_CASES)/small_base.gds $(ECO_CASES)/small_changed.gds \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/eco_refusals/gds.log; status=$$?; \
	cat $(BUILD)/eco_refusals/gds.log; \
	if [ $$status -ne 1 ]; then echo "gds comparison did not fail on $(ECO_CASES)/small_changed.gds (exit $$status)"; exit 1; fi; \
	for fault in 'M8 differ' 'cell instances differ: 1 gone, 1 new'; do \
	  grep -qF "$$fault" $(BUILD)/eco_refusals/gds.log || { echo "gds comparison missed: $$fault"; exit 1; }; \
	done
	@echo "eco checks failed on every planted case, as they must"

# sign-off
# the base signs off at 900 MHz and 1.0 GHz on one layout, the wide layout at 900 MHz, and each
# layout has its trial metal change. Mutants run in ci since the testbench passes, and coverage
# since rtl freeze; the 1.0 GHz level and the trials share a layout's rtl and bench, so ci runs
# their design and bench checks and leaves mutants and coverage to the layout's first level
LEVEL := l1pf$(if $(VARIANT),_$(VARIANT))
FAST_LEVEL := $(if $(VARIANT),$(if $(filter compact,$(VARIANT)),l1pf_compact_1ghz),l1pf_1ghz)
TRIAL_LEVEL := $(LEVEL)_metal_trial
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
FAST_CONFIG := $(if $(FAST_LEVEL),signoff/$(FAST_LEVEL).toml)
ECO_CONFIG := signoff/$(TRIAL_LEVEL).toml
CI_CHECKS ?= lock,design,bench,mutants,coverage
FAST_CI_CHECKS ?= lock,design,bench
SIGNOFF_CI_RUNS := $(SIGNOFF_CONFIG):$(CI_CHECKS):signoff_ci $(if $(FAST_CONFIG),$(FAST_CONFIG):$(FAST_CI_CHECKS):signoff_ci_1ghz) \
	$(ECO_CONFIG):$(FAST_CI_CHECKS):signoff_ci_trial

# the base's runs take the other layouts' along, so that all eight build their benches side by side;
# each log is printed whole when all have ended
ifeq ($(VARIANT),)
SIGNOFF_CI_RUNS += signoff/l1pf_w256.toml:$(CI_CHECKS):w256/signoff_ci signoff/l1pf_w256_metal_trial.toml:$(FAST_CI_CHECKS):w256/signoff_ci_trial \
	signoff/l1pf_compact.toml:$(CI_CHECKS):compact/signoff_ci signoff/l1pf_compact_1ghz.toml:$(FAST_CI_CHECKS):compact/signoff_ci_1ghz \
	signoff/l1pf_compact_metal_trial.toml:$(FAST_CI_CHECKS):compact/signoff_ci_trial
endif

signoff-ci: eco-source
	@$(if $(VARIANT),,$(MAKE) --no-print-directory VARIANT=w256 eco-source > /dev/null)
	@$(if $(VARIANT),,$(MAKE) --no-print-directory VARIANT=compact eco-source > /dev/null)
	@mkdir -p $(BUILD) build/w256 build/compact
	@status=0; pids=; \
	for run in $(SIGNOFF_CI_RUNS); do \
	  config=$${run%%:*}; rest=$${run#*:}; checks=$${rest%%:*}; name=$${rest#*:}; \
	  echo "signoff run $$config --only $$checks --out $(BUILD)/$$name"; \
	  signoff run $$config --only $$checks --out $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SIGNOFF_CI_RUNS); do cat $(BUILD)/$${run##*:}.log; done; \
	test $$status -eq 0

# the design and bench checks of the trial on the patched copy
.PHONY: signoff-ci-trial signoff-trial signoff-layout

signoff-ci-trial: eco-source
	signoff run $(ECO_CONFIG) --only $(FAST_CI_CHECKS) --out $(BUILD)/signoff_ci_trial

# the whole sign-off of the trial, on the layout that the change makes
signoff-trial: eco eco-synth connection-nets
	signoff run $(ECO_CONFIG) --out $(BUILD)/signoff/$(TRIAL_LEVEL)

# the levels' early runs side by side, each log printed whole when all have ended. Each run times
# two modes at three corners at once, so EARLY_CORES keeps a layout's runs within the machine when ci
# runs them beside the next layout's steps
EARLY_CORES ?= 4

signoff-early: $(PLACED_DEF)
	@status=0; pids=; \
	for config in $(SIGNOFF_CONFIG) $(FAST_CONFIG) $(ECO_CONFIG); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(EARLY_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff_early_$$name > $(BUILD)/signoff_early_$$name.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIG) $(FAST_CONFIG) $(ECO_CONFIG); do \
	  echo "signoff run $$config --early $(PLACED_DEF)"; cat $(BUILD)/signoff_early_$$(basename $$config .toml).log; \
	done; \
	test $$status -eq 0

# the whole sign-off from a clean checkout
# Everything that the levels share is built first, one step at a time, at the thread counts of the
# digests: the platform copy, the tool versions, release 1.1's and the base's abstracts, the three
# layouts with the two shipped ones compared with their digests, and the three trial metal changes.
# Then each level's whole run and each layout's own checks go side by side as lanes, each in its own
# folder, and every lane's exit status is collected. SIGNOFF_STEPS are the checks of what the command
# does not measure, with the hand-off views
SIGNOFF_STEPS := release-check place-check vt-final area-final spares-final revision-final scan-shift scan-order reset-xcheck withdrawn-compare \
	flow-checks-fail revision-eco eco-scan-shift eco-reset-xcheck handoff \
	$(if $(filter compact,$(VARIANT)),pin-compare-final handoff-compare-moved-fails)

# Each level is signed off once: the release levels with the release bars, whose record check holds
# the run to the rows of runs/signoff.csv, and the trials without. The rows of a layout that changes
# are written beforehand by make signoff-record on its release candidate. SIGNOFF_FLAGS goes to
# every whole run. LANES_AT_ONCE runs go side by side at LANE_CORES cores each, 15 pinned threads at
# most, and a layout's checks (router sessions of 4 threads) start only when the last wave of levels
# leaves a lane free. Release 1.5 measured a sign-off at about 70 minutes on 4 cores and 21 on 15,
# about 57 on 5 by the same two figures, so the eight levels in three waves take about 171 minutes
# after some 25 minutes of shared builds; four lanes at 4 cores peaked at 35.3 GiB of the 48 GiB
SIGNOFF_FLAGS ?=
LANE_CORES ?= 5
LANES_AT_ONCE ?= 3
LAYOUTS := base w256 compact
LANE_DIR := build/lanes
SIGNOFF_LEVELS := l1pf l1pf_1ghz l1pf_w256 l1pf_compact l1pf_compact_1ghz l1pf_metal_trial l1pf_w256_metal_trial \
	l1pf_compact_metal_trial
RELEASE_LEVELS := l1pf l1pf_1ghz l1pf_w256 l1pf_compact l1pf_compact_1ghz
RECORD_LEVELS ?= l1pf_compact l1pf_compact_1ghz l1pf_compact_metal_trial
level_out = build/$(if $(findstring w256,$(1)),w256/,$(if $(findstring compact,$(1)),compact/))signoff/$(1)
variant_of = $(if $(filter base,$(1)),,$(1))
.PHONY: signoff-layout signoff-prepare signoff-prepare-layout signoff-lanes signoff-checks signoff-record

# one layout to GDS, its digests where it is shipped, and its trial change with the trial's reference
signoff-prepare-layout: route
	$(if $(filter compact,$(VARIANT)),,$(MAKE) --no-print-directory base-digests)
	$(MAKE) --no-print-directory eco eco-synth connection-nets

signoff-prepare: $(PLATFORM_MANIFEST) $(TOOL_VERSIONS)
	$(MAKE) --no-print-directory $(BUILD)/rel11/handoff/$(TOP).lef
	$(MAKE) --no-print-directory VARIANT=compact release-1.5-lef release-1.5-digests
	@for layout in $(LAYOUTS); do \
	  echo "signoff: preparing the $$layout layout"; \
	  variant=$$layout; if [ $$layout = base ]; then variant=; fi; \
	  $(MAKE) --no-print-directory VARIANT=$$variant signoff-prepare-layout || exit 1; \
	done
	$(MAKE) --no-print-directory build/handoff/$(TOP).lef

# the project's own checks of one layout, one after the other
signoff-checks:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if ! $(MAKE) --no-print-directory $$step; then failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	test $$failed -eq 0

# every level's whole run and every layout's checks as lanes, each run in its own folder, the
# longest first; the summary gives each lane's exit status, wall time and verdict, and the peak of
# the machine's used memory
RUN_LANES = python3 scripts/run_lanes.py --dir $(LANE_DIR) --parallel $(LANES_AT_ONCE)

signoff-lanes:
	$(RUN_LANES) --summary lanes.txt \
	  $(foreach level,$(SIGNOFF_LEVELS),"$(level)=signoff run signoff/$(level).toml -j $(LANE_CORES) \
	    $(if $(filter $(level),$(RELEASE_LEVELS)),--release) $(SIGNOFF_FLAGS) --out $(call level_out,$(level))") \
	  $(foreach layout,$(LAYOUTS),"checks_$(layout)=$(MAKE) --no-print-directory VARIANT=$(call variant_of,$(layout)) signoff-checks")

# the rows of a release candidate's changed levels: a whole run of each with --record, side by side,
# on layouts and trials already built
signoff-record:
	$(RUN_LANES) --summary record.txt \
	  $(foreach level,$(RECORD_LEVELS),"record_$(level)=signoff run signoff/$(level).toml -j $(LANE_CORES) --record --out $(call level_out,$(level))_record")

# one layout's levels, trial and checks one after the other, for work on a single layout
signoff-layout: route
	status=0; \
	for config in $(SIGNOFF_CONFIG) $(FAST_CONFIG); do \
	  signoff run $$config $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$(basename $$config .toml) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco eco-synth connection-nets || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TRIAL_LEVEL) || status=1; \
	test $$status -eq 0
	$(MAKE) --no-print-directory signoff-checks

# free space where build/ lies, before a whole sign-off: the first release run of release 1.6 filled
# the disk when its build reached 25 GB beside other folders, and two lanes stopped on it
SIGNOFF_DISK_GB ?= 40
.PHONY: signoff-disk
signoff-disk:
	@mkdir -p build
	@free=$$(df --output=avail -BG build/ | tail -1 | tr -dc 0-9); \
	if [ -z "$$free" ] || [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	  echo "signoff: $${free:-unknown} GB free under build/, $(SIGNOFF_DISK_GB) GB needed"; exit 1; \
	fi; \
	echo "signoff: $$free GB free under build/, $(SIGNOFF_DISK_GB) GB needed"

ifeq ($(VARIANT),)
signoff:
	$(MAKE) --no-print-directory signoff-disk
	$(MAKE) --no-print-directory signoff-prepare
	$(MAKE) --no-print-directory signoff-lanes
else
signoff: signoff-layout
endif

# the base's abstract, which the wide layout's must equal in outline, pins and supply pins
ifeq ($(VARIANT),w256)
$(REFERENCE_LEF):
	$(MAKE) --no-print-directory VARIANT= $@
endif

# property proofs of the mutants that survive sign-off's draw, each a miter of the rtl and a copy
# with tests/cases/mutants/NAME.patch applied, proved by tests/formal/NAME.sby for every input
# sequence. They stay out of ci: they need sby, Yosys with read_slang, yosys-abc and z3, and take
# about half a minute together. An undecided or timed-out task fails.
.PHONY: proofs proofs-fails
PROOF_DIR := $(BUILD)/formal
PROOFS := throttle_issued_saturation stream_ahead_reset
PROVE := python3 scripts/run_proof.py
PLANTED_PROOFS := stream_ahead_reset:stream_score_reset throttle_issued_saturation:throttle_saturation_1

proofs:
	@failed=0; \
	for proof in $(PROOFS); do \
	  $(PROVE) --proof tests/formal/$$proof.sby --patch tests/cases/mutants/$$proof.patch \
	    --out $(PROOF_DIR)/$$proof || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# mutants that the same miters must show observable, each with a counterexample
proofs-fails:
	@failed=0; \
	for pair in $(PLANTED_PROOFS); do \
	  proof=$${pair%%:*}; planted=$${pair##*:}; \
	  $(PROVE) --proof tests/formal/$$proof.sby --patch tests/cases/mutants/$$planted.patch \
	    --out $(PROOF_DIR)/planted_$$planted --expect-fail || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# every step runs, the base's, then the wide layout's and the compact layout's, and the last line
# counts them. The checks' planted cases run once, with the base, and the base's sign-off runs take
# the other layouts' along
CI_STEPS := release-check-fails withdrawn-compare-fails vt-check-fails area-final-fails handoff-check-fails handoff-compare-fails \
	spares-check-fails spare-list-case revision-check-fails connection-nets-fails eco-checks-fail scan-view-fails \
	signoff-ci withdrawn-compare reset-xcheck reset-xcheck-fails base-digests-synth base-digests-fails \
	place spares-check revision-synth revision-placed release-check place-check place-check-square-fails vt-check \
	flow-checks-fail hold-checks-fail hold-trace-fails equivalence signoff-early \
	ci-scan-shift scan-shift-fails scan-shift-ungated-fails reset-xcheck-ungated-fails scan-order-fails \
	eco-refusals eco-route-fails
CI_WIDE_STEPS := withdrawn-compare reset-xcheck base-digests-synth base-digests-fails \
	place spares-check revision-synth revision-placed release-check place-check place-check-fails vt-check flow-checks-fail \
	equivalence signoff-early ci-scan-shift
CI_COMPACT_STEPS := withdrawn-compare reset-xcheck \
	place spares-check revision-synth revision-placed release-check place-check place-check-fails pin-compare pin-compare-fails \
	vt-check flow-checks-fail equivalence signoff-early ci-scan-shift

ci-scan-shift: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST)

# the early runs of a layout need only its placed design and write only their own folders, so they
# go to the background beside the next layout's steps, and each is collected and counted at the end
CI_BACKGROUND := signoff-early

ci:
	@passed=0; failed=0; jobs=; mkdir -p build/ci; \
	for step in $(CI_STEPS) $(addprefix w256:,$(CI_WIDE_STEPS)) $(addprefix compact:,$(CI_COMPACT_STEPS)); do \
	  case $$step in *:*) variant=$${step%%:*}; target=$${step#*:};; *) variant=; target=$$step;; esac; \
	  case " $(CI_BACKGROUND) " in \
	    *" $$target "*) \
	      echo "ci: $$step, in the background"; \
	      $(MAKE) --no-print-directory VARIANT=$$variant $$target > build/ci/$${step/:/_}.log 2>&1 & \
	      jobs="$$jobs $$!:$$step"; \
	      continue;; \
	  esac; \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory VARIANT=$$variant $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	for job in $$jobs; do \
	  pid=$${job%%:*}; step=$${job#*:}; \
	  echo "ci: $$step, collected"; \
	  if wait $$pid; then status=0; else status=1; fi; \
	  cat build/ci/$${step/:/_}.log; \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include tools/tools.mk

# the route stage reads the thread count too
export ROUTER_THREADS
