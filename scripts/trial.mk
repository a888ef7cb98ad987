# ============================================================================
# trial.mk : metal-only ECO trial on a copy of the routed top
# ============================================================================

# The trial patches a copy of the RTL, synthesizes the patched top as the
# reference of equivalence, and reconnects spare cells of the routed top in
# metal alone. Nothing of it is released.
TRIAL       := $(BUILD)/trial
TRIAL_SRC   := $(TRIAL)/src
TRIAL_TOP   := $(TRIAL)/flu_top
TRIAL_PATCH := trial/spare_trial.patch
TRIAL_RTL   := $(patsubst rtl/%,$(TRIAL_SRC)/rtl/%,$(RTL))
TRIAL_BASE  := release/1.2/flu_top.base

# The routed levels are read as they stand. They enter the records below by
# their hashes and are never prerequisites, so no trial target can start
# the flow of build/flu_lane or build/flu_top.
TRIAL_START := $(TOP)/final.odb $(TOP)/final.def
TRIAL_VIEWS := $(LANE)/flu_lane.lef $(LANE)/flu_lane_slow.lib $(LANE)/flu_lane_fast.lib \
               $(LANE)/flu_lane_slow.latency $(LANE)/flu_lane_fast.latency

$(TRIAL_TOP)/%: export LEVEL       = flu_top
$(TRIAL_TOP)/%: export RESULTS_DIR = $(TRIAL_TOP)
$(TRIAL_TOP)/%: export REPORTS_DIR = $(TRIAL_TOP)/reports
$(TRIAL_TOP)/%: export SDC_FILE    = $(TOP_SDC)
$(TRIAL_TOP)/%: export BLOCK_LEFS  = $(LANE)/flu_lane.lef
$(TRIAL_TOP)/%: export BLOCK_LIBS  = $(LANE)/flu_lane_slow.lib
$(TRIAL_TOP)/%: export BLOCK_FAST_LIBS = $(LANE)/flu_lane_fast.lib
$(TRIAL_TOP)/%: export BLOCK_TREE_LATENCY = mean

# $(call record_trial_inputs,FILES,SETTINGS): the record of the
# prerequisites, with the hashes of files that are read but not rebuilt
define record_trial_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new && echo '$(TOOL_VERSIONS) $(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# A patch that does not apply exactly stops the build.
$(TRIAL_SRC)/applied.inputs: $(TRIAL_PATCH) $(RTL) FORCE
	$(call record_inputs)
$(TRIAL_SRC)/applied: $(TRIAL_SRC)/applied.inputs
	rm -rf $(TRIAL_SRC)/rtl
	cp -r rtl $(TRIAL_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(TRIAL_SRC) < $(TRIAL_PATCH)
	touch $@
$(TRIAL_RTL): $(TRIAL_SRC)/applied ;

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
$(TRIAL)/1_synth.inputs: $(TRIAL_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call record_trial_inputs,$(LANE)/flu_lane_slow.lib,$(TOP_LIBS) $(SYNTH_DONT_USE))
$(TRIAL)/1_synth.v: $(TRIAL)/1_synth.inputs
	$(call synthesize,flu_top,$(TRIAL_RTL),$(TOP_SDC),$(TOP_LIBS) $(LANE)/flu_lane_slow.lib,flu_lane,$(TRIAL))

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The start must match the release's base layer record. Release 1.2 has no
# record yet, so until it is committed the trial notes that and goes on.
$(TRIAL)/start.inputs: FORCE
	$(call record_trial_inputs,$(TRIAL_START))
$(TRIAL)/start.def: $(TRIAL)/start.inputs $(wildcard $(TRIAL_BASE) scripts/base_layers.py)
	if test -f $(TRIAL_BASE); then \
	  python3 scripts/base_layers.py check --def $(TOP)/final.def --record $(TRIAL_BASE) \
	    --kit $(PDK_ROOT)/ihp-sg13g2 $(if $(TOOL_RELEASES),--tools '$(TOOL_RELEASES)'); \
	else \
	  echo "note: no base layer record $(TRIAL_BASE), the start is not matched to a release"; \
	fi
	cp $(TOP)/final.def $@

# ----------------------------------------------------------------------------
# Metal-only ECO and final views
# ----------------------------------------------------------------------------
$(TRIAL_TOP)/eco_metal.inputs: $(TRIAL)/start.def $(TRIAL)/1_synth.v flow/eco_metal.tcl \
    flow/flu_top.tcl $(TOP_SDC) $(FLOW_LATE) FORCE
	$(call record_trial_inputs,$(TOP)/final.odb $(TRIAL_VIEWS))
$(TRIAL_TOP)/eco_metal.odb: $(TRIAL_TOP)/eco_metal.inputs
	$(call place_route,flow/eco_metal.tcl,$(TRIAL_TOP),eco_metal,\
	  ECO_START=$(TOP)/final.odb ECO_NETLIST=$(TRIAL)/1_synth.v,$(ROUTE_THREADS))

$(TRIAL_TOP)/eco_final.inputs: $(TRIAL_TOP)/eco_metal.odb flow/eco_metal_final.tcl flow/flu_top.tcl \
    $(TOP_SDC) $(FLOW_LATE) FORCE
	$(call record_trial_inputs,$(TRIAL_VIEWS))
$(TRIAL_TOP)/final.def: $(TRIAL_TOP)/eco_final.inputs
	$(call place_route,flow/eco_metal_final.tcl,$(TRIAL_TOP),eco_final)
$(TRIAL_TOP)/final.odb $(TRIAL_TOP)/final.v: $(TRIAL_TOP)/final.def ;

$(TRIAL_TOP)/gds.inputs: $(TRIAL_TOP)/final.def $(or $(GDS_INPUTS),flow/gds.py) FORCE
	$(call record_trial_inputs,$(LANE)/final.gds $(LANE)/flu_lane.lef)
$(TRIAL_TOP)/final.gds: $(TRIAL_TOP)/gds.inputs
	$(call stream_gds,$(TRIAL_TOP),flu_top,$(SRAM_GDS) $(LANE)/final.gds)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: trial-source trial-eco trial-clock-wires signoff-trial

trial-source: $(TRIAL_SRC)/applied

trial-eco: $(TRIAL)/1_synth.v $(TRIAL_TOP)/final.gds trial-clock-wires

trial-clock-wires: $(TRIAL)/start.def $(TRIAL_TOP)/final.def
	python3 scripts/compare_clock_wires.py $(TRIAL)/start.def $(TRIAL_TOP)/final.def

signoff-trial: $(TRIAL)/1_synth.v $(TRIAL_TOP)/final.gds $(TRIAL)/start.def
	signoff run signoff/trial/flu_top_spare_trial.toml --out $(BUILD)/signoff_trial -j 8
