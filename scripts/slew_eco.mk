# ============================================================================
# slew_eco.mk : release 2.2, the top's transition pins mended in metal
# ============================================================================

# The Makefile of release 2.2's commit (fe782c5) includes this file. Later
# layouts need no such edit, and their Makefile leaves it out.

# The start is the routed top that the committed flow builds, which is
# release 2.1's: its inputs are release 2.1's, and both levels are matched
# to release 2.1's base layer records before the edit. The lane is the
# start's. The edited top stands in its own folder beside a link to the
# lane, so that every own check reads release 2.2 as one build.
START_RELEASE := 2.1
START_TOP     := $(BUILD)/flu_top
ECO_PINS      := eco/slew_pins.txt
ECO_BUILD     := $(BUILD)/release_2_2
ECO_LANE      := $(ECO_BUILD)/flu_lane
ECO_TOP       := $(ECO_BUILD)/flu_top

# Nets whose wires the edit may change, the listed pins' own nets included:
# the router may move two neighbours of each, so three times the listed
# pins' nets.
ECO_REROUTED_MAX = $(shell echo $$(( 3 * $$(grep -cv '^\#' $(ECO_PINS)) )))

$(ECO_TOP)/%: export LEVEL       = flu_top
$(ECO_TOP)/%: export RESULTS_DIR = $(ECO_TOP)
$(ECO_TOP)/%: export REPORTS_DIR = $(ECO_TOP)/reports
$(ECO_TOP)/%: export SDC_FILE    = $(TOP_SDC)
$(ECO_TOP)/%: export BLOCK_LEFS  = $(LANE)/flu_lane.lef
$(ECO_TOP)/%: export BLOCK_LIBS  = $(LANE)/flu_lane_slow.lib
$(ECO_TOP)/%: export BLOCK_FAST_LIBS = $(LANE)/flu_lane_fast.lib
$(ECO_TOP)/%: export BLOCK_TYP_LIBS  = $(LANE)/flu_lane_typ.lib
$(ECO_TOP)/%: export BLOCK_TREE_LATENCY = mean

ifeq ($(CHECK_ONLY),)
# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Both routed levels must equal release 2.1's records before anything is
# edited. The match is recorded by the DEFs' hashes.
$(ECO_BUILD)/start.inputs: $(LANE)/final.def $(START_TOP)/final.def $(addprefix release/$(START_RELEASE)/,flu_lane.base \
    flu_top.base) scripts/base_layers.py FORCE
	$(call record_inputs)
$(ECO_BUILD)/start.matched: $(ECO_BUILD)/start.inputs
	@failed=0; for level in flu_lane flu_top; do \
	  python3 scripts/base_layers.py check --def $(BUILD)/$$level/final.def \
	    --record release/$(START_RELEASE)/$$level.base --kit $(BASE_KIT) --tools '$(TOOL_RELEASES)' \
	    || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "the start does not match release $(START_RELEASE)"; exit 1; }
	mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs
	ln -sfn ../flu_lane $(ECO_LANE)
	cp $< $@

# ----------------------------------------------------------------------------
# Edit and final database
# ----------------------------------------------------------------------------
# The edited top keeps the start's netlist and scan chains.
$(ECO_TOP)/eco_slew.inputs: $(ECO_BUILD)/start.matched $(START_TOP)/final.odb $(ECO_PINS) flow/eco_slew.tcl \
    flow/flu_top.tcl $(TOP_SDC) $(FLOW_LATE) $(LANE_VIEWS) FORCE
	$(call record_inputs)
$(ECO_TOP)/eco_slew.odb: $(ECO_TOP)/eco_slew.inputs
	cp $(START_TOP)/1_synth.v $(ECO_TOP)/1_synth.v
	cp $(START_TOP)/reports/scan_chains.txt $(ECO_TOP)/reports/
	$(call place_route,flow/eco_slew.tcl,$(ECO_TOP),eco_slew_start,\
	  ECO_START=$(START_TOP)/final.odb ECO_PINS=$(ECO_PINS) ECO_MEASURE=$(ECO_TOP)/reports/eco_slew_start.txt)
	$(call place_route,flow/eco_slew.tcl,$(ECO_TOP),eco_slew_scratch,ECO_START=$(START_TOP)/final.odb \
	  ECO_PINS=$(ECO_PINS) ECO_SCRATCH=$(ECO_TOP)/reports/eco_slew_wires.txt,$(ROUTE_THREADS))
	$(call place_route,flow/eco_slew.tcl,$(ECO_TOP),eco_slew,ECO_START=$(START_TOP)/final.odb \
	  ECO_PINS=$(ECO_PINS) ECO_START_RECORD=$(ECO_TOP)/reports/eco_slew_start.txt \
	  ECO_WIRES=$(ECO_TOP)/reports/eco_slew_wires.txt)

$(ECO_TOP)/eco_final.inputs: $(ECO_TOP)/eco_slew.odb flow/eco_final.tcl flow/flu_top.tcl $(TOP_SDC) \
    $(FLOW_LATE) $(LANE_VIEWS) FORCE
	$(call record_inputs)
$(ECO_TOP)/final.def: $(ECO_TOP)/eco_final.inputs
	$(call place_route,flow/eco_final.tcl,$(ECO_TOP),eco_final)
$(ECO_TOP)/final.odb $(ECO_TOP)/final.v $(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef: $(ECO_TOP)/final.def ;

$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.def $(LANE)/final.gds $(LANE)/flu_lane.lef $(GDS_INPUTS) FORCE
	$(call record_inputs)
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(call stream_gds,$(ECO_TOP),flu_top,$(SRAM_GDS) $(LANE)/final.gds)

$(ECO_TOP)/endpoints.txt: $(ECO_TOP)/final.def scripts/flow_endpoints.tcl
	$(call place_route,scripts/flow_endpoints.tcl,$(ECO_TOP),endpoints,ENDPOINTS_FILE=$@)
endif

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: release-eco eco-wires

release-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/endpoints.txt $(LANE)/endpoints.txt

# Every clock net keeps the start's wires, and the nets with other wires
# stay within the edit's ceiling. The check reads both DEFs as they stand.
eco-wires:
	python3 scripts/compare_clock_wires.py $(START_TOP)/final.def $(ECO_TOP)/final.def \
	  --rerouted-max $(ECO_REROUTED_MAX)
