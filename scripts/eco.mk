# ============================================================================
# eco.mk : release 1.1, STATUS register by ECO on the routed top
# ============================================================================

# The release's RTL, model, bench and flow stay as they are. The ECO patches
# a copy of them under the build folder, synthesizes the patched top for
# equivalence, and edits the routed top of release 1.0.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_TOP     := $(ECO)/flu_top
ECO_EDIT    := $(ECO)/edit
ECO_TREES   := rtl model tb tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_START   := eco/release_1_0.sha256

$(ECO_TOP)/%: export LEVEL       = flu_top
$(ECO_TOP)/%: export RESULTS_DIR = $(ECO_TOP)
$(ECO_TOP)/%: export REPORTS_DIR = $(ECO_TOP)/reports
$(ECO_TOP)/%: export SDC_FILE    = $(TOP_SDC)
$(ECO_TOP)/%: export BLOCK_LEFS  = $(LANE)/flu_lane.lef
$(ECO_TOP)/%: export BLOCK_LIBS  = $(LANE)/flu_lane_slow.lib
$(ECO_TOP)/%: export BLOCK_FAST_LIBS = $(LANE)/flu_lane_fast.lib
$(ECO_TOP)/%: export BLOCK_TREE_LATENCY = mean

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# A patch that does not apply exactly stops the build.
$(ECO_SRC)/applied.inputs: $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f) FORCE
	$(call record_inputs)
$(ECO_SRC)/applied: $(ECO_SRC)/applied.inputs
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES))
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@
$(ECO_RTL): $(ECO_SRC)/applied ;

# ----------------------------------------------------------------------------
# Synthesis of the patched top and of the edit
# ----------------------------------------------------------------------------
# The patched top is the reference of equivalence. The edit's gates are
# synthesized alone.
$(ECO_TOP)/1_synth.inputs: $(ECO_RTL) $(TOP_SDC) $(LANE)/flu_lane_slow.lib tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,$(TOP_LIBS) $(SYNTH_DONT_USE))
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.inputs
	$(call synthesize,flu_top,$(ECO_RTL),$(TOP_SDC),$(TOP_LIBS) $(LANE)/flu_lane_slow.lib,flu_lane,$(ECO_TOP))

$(ECO_EDIT)/1_synth.inputs: eco/flu_status_edit.sv constraints/flu_status_edit.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,$(CELL_LIB) $(SYNTH_DONT_USE))
$(ECO_EDIT)/1_synth.v: $(ECO_EDIT)/1_synth.inputs
	$(call synthesize,flu_status_edit,eco/flu_status_edit.sv,constraints/flu_status_edit.sdc,$(CELL_LIB),,$(ECO_EDIT))

# ----------------------------------------------------------------------------
# Edit of the routed top
# ----------------------------------------------------------------------------
# The start must be the routed top of release 1.0, byte for byte.
$(TOP)/final.odb: $(TOP)/final.def ;

$(ECO_TOP)/11_status.inputs: $(TOP)/final.odb $(TOP)/final.def $(ECO_START) $(ECO_EDIT)/1_synth.v \
    flow/11_status.tcl flow/flu_top.tcl $(TOP_SDC) $(FLOW_LATE) $(LANE_VIEWS) FORCE
	$(call record_inputs)
$(ECO_TOP)/11_status.odb: $(ECO_TOP)/11_status.inputs
	sha256sum --quiet --check $(ECO_START)
	$(call place_route,flow/11_status.tcl,$(ECO_TOP),11_status,\
	  ECO_START=$(TOP)/final.odb ECO_EDIT=$(ECO_EDIT)/1_synth.v,$(ROUTE_THREADS))

$(ECO_TOP)/12_final.inputs: $(ECO_TOP)/11_status.odb flow/12_status_final.tcl flow/flu_top.tcl \
    $(TOP_SDC) $(FLOW_LATE) $(LANE_VIEWS) FORCE
	$(call record_inputs)
$(ECO_TOP)/final.def: $(ECO_TOP)/12_final.inputs
	$(call place_route,flow/12_status_final.tcl,$(ECO_TOP),12_final)
$(ECO_TOP)/final.odb: $(ECO_TOP)/final.def ;

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(LANE)/final.gds flow/gds.py
	$(call stream_gds,$(ECO_TOP),flu_top,$(SRAM_GDS) $(LANE)/final.gds)

# The chains are those of release 1.0. The copy keeps the record's date,
# which the scan check compares with the netlist's.
$(ECO_TOP)/reports/scan_chains.txt: $(TOP)/reports/scan_chains.txt
	mkdir -p $(@D)
	cp -p $< $@
$(ECO)/flu_lane: | $(LANE)/final.def
	ln -sfn ../$(notdir $(LANE)) $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco-source eco signoff-eco-run flat-eco scan-check-eco reset-check-eco signoff-eco handoff-eco

eco-source: $(ECO_SRC)/applied
eco: $(ECO_TOP)/1_synth.v $(ECO_TOP)/final.gds $(ECO_TOP)/reports/scan_chains.txt $(ECO)/flu_lane

signoff-eco-run: eco
	signoff run signoff/flu_top_eco.toml --record --out $(BUILD)/signoff_eco -j $(SIGNOFF_THREADS)
flat-eco:
	$(MAKE) --no-print-directory flat-all TOP=$(ECO_TOP) FLAT=$(ECO)/flat
scan-check-eco:
	$(MAKE) --no-print-directory scan-check SCAN_BUILD=$(ECO) SCAN_DIR=$(ECO)/scan_check
reset-check-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory reset-check RESET_RTL_DIR=$(ECO_SRC)/rtl RESET_DIR=$(ECO)/reset_check

# The sign-off of release 1.1: the command on the ECO top and the own
# checks on the patched design. Each step runs, and the target fails if
# any of them failed.
ECO_SIGNOFF_STEPS := signoff-eco-run flat-eco scan-check-eco reset-check-eco

signoff-eco: eco
	@failed=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "==== summary"; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  case " $$failed " in *" $$step "*) echo "$$step: FAIL";; *) echo "$$step: PASS";; esac; \
	done; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Hand-off of release 1.1
# ----------------------------------------------------------------------------
# The views are written from the ECO top by the release's own recipe, and
# the top's abstract must keep release 1.0's pins and obstructions.
HANDOFF_1_0 := $(BUILD)/handoff
HANDOFF_1_1 := $(BUILD)/handoff_1_1

handoff-eco: eco
	test -s $(HANDOFF_1_0)/lef/flu_top.lef || $(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff TOP=$(ECO_TOP) FLAT=$(ECO)/flat HANDOFF=$(HANDOFF_1_1)
	python3 scripts/compare_lef.py $(HANDOFF_1_0)/lef/flu_top.lef $(HANDOFF_1_1)/lef/flu_top.lef --macro flu_top

# ----------------------------------------------------------------------------
# Function checks of the patched copy, in CI
# ----------------------------------------------------------------------------
.PHONY: bench-signoff-eco
bench-signoff-eco: $(ECO_SRC)/applied
	signoff run signoff/flu_top_eco.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci_eco -j $(CI_THREADS)
