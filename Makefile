# ============================================================================
# Makefile : synthesis and physical flow of the lighting unit
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

export PDK_ROOT     ?= /opt/pdk
export FLOW_HOME    ?= /opt/orfs/flow
export FLOW_DIR     := flow
export SIGNOFF_MODE := func

BUILD       := build
CI_THREADS  ?= 8
SIGNOFF_DIR := /opt/signoff

# The views that sign-off reads: the platform's, and the kit's own macro
# views where the platform has none
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF    := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB     = $(firstword $(wildcard $(PLATFORM)/lib/$(1)_slow_1p08V_125C.lib) \
                           $(KIT)/lib/$(1)_slow_1p08V_125C.lib)

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Every RTL file, the package first. The top reads the lane as a hardened
# block. The lane's synthesis reads every file but those of the top's own
# units, so that an edit of the top alone leaves the lane as it is, and a
# new file counts for both until it is listed here.
RTL       := rtl/flu_pkg.sv $(filter-out rtl/flu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_UNITS := $(addprefix rtl/, flu_top.sv flu_apb_slave.sv flu_config.sv flu_light_norm.sv \
  flu_frag_fifo.sv flu_sram_2p_256x32.sv flu_dealer.sv flu_broadcast.sv flu_collector.sv)
LANE_RTL  := $(filter-out $(TOP_UNITS),$(RTL))
TOP_RTL   := $(RTL)

LANE_SDC := constraints/flu_lane.sdc
TOP_SDC  := constraints/flu_top.sdc

LANE_LIBS := $(CELL_LIB) $(call SRAM_LIB,RM_IHPSG13_1P_256x32_c2_bm_bist) \
             $(call SRAM_LIB,RM_IHPSG13_1P_256x64_c2_bm_bist)
TOP_LIBS  := $(CELL_LIB) $(call SRAM_LIB,RM_IHPSG13_2P_256x32_c2_bm_bist)

LANE := $(BUILD)/flu_lane
TOP  := $(BUILD)/flu_top

# Layouts of the kit's cells and memories, merged into each level's GDS
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_LEF := $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist,$(firstword $(wildcard $(PLATFORM)/lef/$(name).lef) \
              $(KIT)/lef/$(name).lef))
SRAM_GDS := $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist,$(firstword $(wildcard $(PLATFORM)/gds/$(name).gds) \
              $(KIT)/gds/$(name).gds))

FLOW_COMMON := flow/common.tcl flow/chip.tcl
FLOW_LATE   := $(FLOW_COMMON) flow/corners.tcl

# ----------------------------------------------------------------------------
# Input records
# ----------------------------------------------------------------------------
# A stage's record holds a hash of its inputs' contents and settings, and is
# rewritten only when that changes. Stages depend on records, not on the
# inputs themselves, so a stage reruns when an input's content changes and
# not when only its date does.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(call level_stages,DIR,SDC,FLOORPLAN,PDN,SETTINGS,VIEW_INPUTS)
define level_stages
$(1)/2_floorplan.inputs: $(1)/1_synth.v $(3) $(5) $(2) $(FLOW_COMMON) $(6) FORCE
	$$(call record_inputs)
$(1)/2_floorplan.odb: $(1)/2_floorplan.inputs
	$$(call place_route,$(3),$(1),2_floorplan)

$(1)/3_pdn.inputs: $(1)/2_floorplan.odb $(4) $(5) $(FLOW_COMMON) FORCE
	$$(call record_inputs)
$(1)/3_pdn.odb: $(1)/3_pdn.inputs
	$$(call place_route,$(4),$(1),3_pdn)

$(1)/4_scan.inputs: $(1)/3_pdn.odb flow/4_scan.tcl $(5) $(FLOW_COMMON) FORCE
	$$(call record_inputs)
$(1)/4_scan.odb: $(1)/4_scan.inputs
	$$(call place_route,flow/4_scan.tcl,$(1),4_scan)

$(1)/5_gpl.inputs: $(1)/4_scan.odb flow/5_gpl.tcl $(5) $(2) $(FLOW_COMMON) FORCE
	$$(call record_inputs)
$(1)/5_gpl.odb: $(1)/5_gpl.inputs
	$$(call place_route,flow/5_gpl.tcl,$(1),5_gpl)

$(1)/5_spares.inputs: $(1)/5_gpl.odb flow/5_spares.tcl $(5) $(2) $(FLOW_COMMON) FORCE
	$$(call record_inputs)
$(1)/5_spares.odb: $(1)/5_spares.inputs
	$$(call place_route,flow/5_spares.tcl,$(1),5_spares)

$(1)/5_gpl_check.inputs: $(1)/5_spares.odb flow/check_gpl.tcl $(5) $(2) $(FLOW_COMMON) FORCE
	$$(call record_inputs)
$(1)/5_gpl.checked: $(1)/5_gpl_check.inputs
	$$(call place_route,flow/check_gpl.tcl,$(1),5_gpl_check)
	touch $$@

$(1)/6_dpl.inputs: $(1)/5_spares.odb flow/6_dpl.tcl $(5) $(2) $(FLOW_COMMON) FORCE
	$$(call record_inputs)
$(1)/6_dpl.odb: $(1)/6_dpl.inputs
	$$(call place_route,flow/6_dpl.tcl,$(1),6_dpl)
endef

# Clock tree, routing and the final database of one level
# $(call route_stages,DIR,SDC,CLOCK_TREE,SETTINGS,VIEW_INPUTS)
define route_stages
$(1)/7_cts.inputs: $(1)/6_dpl.odb $(3) $(4) $(2) $(FLOW_LATE) $(5) FORCE
	$$(call record_inputs)
$(1)/7_cts.odb: $(1)/7_cts.inputs
	$$(call place_route,$(3),$(1),7_cts)

$(1)/8_grt.inputs: $(1)/7_cts.odb flow/8_grt.tcl $(PNR_CHECKS) $(4) $(2) $(FLOW_LATE) $(5) FORCE
	$$(call record_inputs)
$(1)/8_grt.odb: $(1)/8_grt.inputs
	$$(call place_route,flow/8_grt.tcl,$(1),8_grt)

$(1)/9_drt.inputs: $(1)/8_grt.odb flow/9_drt.tcl $(4) $(2) $(FLOW_LATE) $(5) FORCE
	$$(call record_inputs)
$(1)/9_drt.odb: $(1)/9_drt.inputs
	$$(call place_route,flow/9_drt.tcl,$(1),9_drt,,$(ROUTE_THREADS))

$(1)/9_eco.inputs: $(1)/9_drt.odb flow/9_eco.tcl $(4) $(2) $(FLOW_LATE) $(5) FORCE
	$$(call record_inputs)
$(1)/9_eco.odb: $(1)/9_eco.inputs
	$$(call place_route,flow/9_eco.tcl,$(1),9_eco,,$(ROUTE_THREADS))

$(1)/9_recover.inputs: $(1)/9_eco.odb flow/9_recover.tcl $(PNR_HOLD_REPAIR) $(4) $(2) $(FLOW_LATE) $(5) FORCE
	$$(call record_inputs)
$(1)/9_recover.odb: $(1)/9_recover.inputs
	$$(call place_route,flow/9_recover.tcl,$(1),9_recover,,$(ROUTE_THREADS))

$(1)/10_final.inputs: $(1)/9_recover.odb flow/10_final.tcl $(4) $(2) $(FLOW_LATE) $(5) FORCE
	$$(call record_inputs)
$(1)/final.def: $(1)/10_final.inputs
	$$(call place_route,flow/10_final.tcl,$(1),10_final)
endef

# ----------------------------------------------------------------------------
# Views and layouts of both levels
# ----------------------------------------------------------------------------
# The stream's record holds the kit's layouts and abstracts too.
GDS_INPUTS := flow/gds.py $(PLATFORM)/sg13g2.lyt $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
              $(SRAM_LEF) $(CELL_GDS) $(SRAM_GDS)

# The lane's views for the top, one corner a session
LANE_CORNERS := slow fast typ
corner_slow  := slow_1p08V_125C
corner_fast  := fast_1p32V_m40C
corner_typ   := typ_1p20V_25C
LANE_VIEWS := $(LANE)/flu_lane.lef $(addprefix $(LANE)/flu_lane_,$(addsuffix .lib,$(LANE_CORNERS))) \
              $(addprefix $(LANE)/flu_lane_,$(addsuffix .latency,$(LANE_CORNERS)))

# A run with CHECK_ONLY set reads the results that LANE and TOP point to as
# they stand, so it holds none of the rules that would build them.
ifeq ($(CHECK_ONLY),)
# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
$(LANE)/%: export LEVEL       = flu_lane
$(LANE)/%: export RESULTS_DIR = $(LANE)
$(LANE)/%: export REPORTS_DIR = $(LANE)/reports
$(LANE)/%: export SDC_FILE    = $(LANE_SDC)
$(LANE)/%: export BLOCK_LEFS  =
$(LANE)/%: export BLOCK_LIBS  =
$(LANE)/%: export BLOCK_FAST_LIBS =
$(LANE)/%: export BLOCK_TYP_LIBS  =

$(LANE)/1_synth.inputs: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,$(LANE_LIBS) $(SYNTH_DONT_USE))
$(LANE)/1_synth.v: $(LANE)/1_synth.inputs
	$(call synthesize,flu_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_LIBS),,$(LANE))

$(eval $(call level_stages,$(LANE),$(LANE_SDC),flow/2_floorplan_lane.tcl,flow/3_pdn_lane.tcl,flow/flu_lane.tcl,release/2.0/flu_lane.pins))

$(eval $(call route_stages,$(LANE),$(LANE_SDC),flow/7_cts_lane.tcl,flow/flu_lane.tcl,))


$(LANE)/gds.inputs: $(LANE)/final.def $(GDS_INPUTS) FORCE
	$(call record_inputs)
$(LANE)/final.gds: $(LANE)/gds.inputs
	$(call stream_gds,$(LANE),flu_lane,$(SRAM_GDS))

# Views of the routed lane for the top, one corner a session

$(LANE)/views.inputs: $(LANE)/final.def flow/views.tcl $(LANE_SDC) $(FLOW_LATE) FORCE
	$(call record_inputs)
$(LANE)/flu_lane_slow.lib $(LANE)/flu_lane.lef &: $(LANE)/views.inputs
	$(call place_route,flow/views.tcl,$(LANE),views_slow,\
	  VIEW_CORNER=$(corner_slow) VIEW_LIB=$(LANE)/flu_lane_slow.lib VIEW_LEF=$(LANE)/flu_lane.lef)
	$(call record_result,$(LANE)/flu_lane_slow.lib $(LANE)/flu_lane.lef)
$(LANE)/flu_lane_%.lib: $(LANE)/views.inputs
	$(call place_route,flow/views.tcl,$(LANE),views_$*,\
	  VIEW_CORNER=$(corner_$*) VIEW_LIB=$@ VIEW_LEF=)
	$(call record_result,$@)

# Each view session also writes the lane's sink latencies beside its view.
$(LANE)/flu_lane_%.latency: $(LANE)/flu_lane_%.lib
	test -s $@


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
$(TOP)/%: export LEVEL       = flu_top
$(TOP)/%: export RESULTS_DIR = $(TOP)
$(TOP)/%: export REPORTS_DIR = $(TOP)/reports
$(TOP)/%: export SDC_FILE    = $(TOP_SDC)
$(TOP)/%: export BLOCK_LEFS  = $(LANE)/flu_lane.lef
$(TOP)/%: export BLOCK_LIBS  = $(LANE)/flu_lane_slow.lib
$(TOP)/%: export BLOCK_FAST_LIBS = $(LANE)/flu_lane_fast.lib
$(TOP)/%: export BLOCK_TYP_LIBS  = $(LANE)/flu_lane_typ.lib
$(TOP)/%: export BLOCK_TREE_LATENCY = mean

# The lane is a hardened block here, timed by its own slow view.
$(TOP)/1_synth.inputs: $(TOP_RTL) $(TOP_SDC) $(LANE)/flu_lane_slow.lib tools/synth.tcl tools/tools.mk FORCE
	$(call record_inputs,$(TOP_LIBS) $(SYNTH_DONT_USE))
$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call synthesize,flu_top,$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS) $(LANE)/flu_lane_slow.lib,flu_lane,$(TOP))

$(eval $(call level_stages,$(TOP),$(TOP_SDC),flow/2_floorplan_top.tcl,flow/3_pdn_top.tcl,flow/flu_top.tcl,$(LANE)/flu_lane.lef $(LANE)/flu_lane_slow.lib $(LANE)/flu_lane_slow.latency release/2.0/flu_top.pins))
$(eval $(call route_stages,$(TOP),$(TOP_SDC),flow/7_cts_top.tcl,flow/flu_top.tcl,$(LANE_VIEWS)))

$(TOP)/gds.inputs: $(TOP)/final.def $(LANE)/final.gds $(LANE)/flu_lane.lef $(GDS_INPUTS) FORCE
	$(call record_inputs)
$(TOP)/final.gds: $(TOP)/gds.inputs
	$(call stream_gds,$(TOP),flu_top,$(SRAM_GDS) $(LANE)/final.gds)

endif

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# $(call stream_gds,DIR,TOP,MACRO_GDS)
define stream_gds
	klayout -zz -rd design=$(1)/final.def -rd out=$@ -rd top=$(2) \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd lefs="$(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEF) $(BLOCK_LEFS)" \
	  -rd gds="$(CELL_GDS) $(3)" -r flow/gds.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(1)/logs/gds.log; exit 1; }
	tail -3 $(1)/logs/gds.log
	$(call record_result,$@)
endef

# A result's own record is the input record that built it, followed by the
# result's hashes, so that a check can tell a stale result by content.
# $(call record_result,OUTPUTS), written beside the first output
define record_result
	{ cat $<; sha256sum $(1); } > $(firstword $(1)).built
endef

# ----------------------------------------------------------------------------
# Equivalence of the placed lane
# ----------------------------------------------------------------------------
ifeq ($(CHECK_ONLY),)
$(LANE)/equiv.inputs: $(LANE)/6_dpl.odb $(LANE)/1_synth.v $(LANE_RTL) tools/tools.mk tools/strip_ports.py FORCE
	$(call record_inputs)
$(LANE)/equiv.passed: $(LANE)/equiv.inputs
	$(call prove,flu_lane,$(LANE_RTL),$(LANE_LIBS),$(LANE)/6_dpl.v,$(LANE)/1_synth_stages,$(LANE)/equiv,clk,scan_out)
	touch $@
endif

# An earlier release's lane RTL against the present synthesized lane. Its
# sources come out of this repository's history, so a clone without that
# commit stops here. Release 2.1 changed the load condition of the gated
# register groups, which the checker pairs by name, so against release 2.0
# it lists those registers as differences and is no step of the sign-off.
GOLDEN_RELEASE ?= 2.0
GOLDEN_COMMIT   = $(shell awk -F, '$$1 == "$(GOLDEN_RELEASE)" {print $$2}' release/releases.csv)
EQUIV_RELEASE  := $(BUILD)/equiv_release
GOLDEN_RTL     := $(addprefix $(EQUIV_RELEASE)/golden/,$(notdir $(LANE_RTL)))

$(EQUIV_RELEASE)/golden/%.sv: release/releases.csv
	@test -n "$(GOLDEN_COMMIT)" || { echo "no commit for release $(GOLDEN_RELEASE) in release/releases.csv"; exit 1; }
	mkdir -p $(@D)
	git show $(GOLDEN_COMMIT):rtl/$*.sv > $@

.PHONY: equiv-release
equiv-release: $(GOLDEN_RTL) $(LANE)/1_synth.v
	$(call prove_release,flu_lane,$(GOLDEN_RTL),$(LANE_LIBS),$(LANE)/1_synth.v,$(LANE)/1_synth_stages,$(EQUIV_RELEASE),clk,scan_out)

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------
# PLACED_TOP is the top whose placement is checked. A metal-only edit keeps
# its start's placement, so there it is the start.
PLACED_TOP ?= $(TOP)
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --flow $(FLOW_DIR) \
  --lane $(LANE)/6_dpl.def --lane-chains $(LANE)/reports/scan_chains.txt \
  --top $(PLACED_TOP)/6_dpl.def --top-chains $(PLACED_TOP)/reports/scan_chains.txt \
  --lane-lef $(LANE)/flu_lane.lef

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
doc/flu_lane.png: $(LANE)/final.def flow/image.tcl
	LEVEL=flu_lane RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports BLOCK_LEFS= BLOCK_LIBS= \
	IMAGE_DEF=$(LANE)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(PNR_THREADS) flow/image.tcl > $(LANE)/logs/image.log 2>&1
doc/flu_top.png: $(TOP)/final.def flow/image.tcl
	LEVEL=flu_top RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports BLOCK_LEFS=$(LANE)/flu_lane.lef BLOCK_LIBS= \
	IMAGE_DEF=$(TOP)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(PNR_THREADS) flow/image.tcl > $(TOP)/logs/image.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: handoff
.PHONY: all synth-lane floorplan-lane gpl-lane place-lane views-lane equiv-lane \
        synth-top floorplan-top gpl-top place-top check-floorplan images \
        cts-lane grt-lane route-lane recover-lane final-lane cts-top grt-top route-top recover-top final-top \
        early-lane early-top bench-signoff signoff signoff-lane signoff-top ci clean \
        prove-spacing check-abstract compare-timers endpoints

all: final-lane views-lane final-top endpoints equiv-lane check-floorplan images

synth-lane:     $(LANE)/1_synth.v
floorplan-lane: $(LANE)/2_floorplan.odb
gpl-lane:       $(LANE)/5_gpl.checked
place-lane:     $(LANE)/6_dpl.odb
views-lane:     $(LANE_VIEWS)
cts-lane:       $(LANE)/7_cts.odb
grt-lane:       $(LANE)/8_grt.odb
route-lane:     $(LANE)/9_drt.odb
recover-lane:   $(LANE)/9_recover.odb
final-lane:     $(LANE)/final.gds
equiv-lane:     $(LANE)/equiv.passed

synth-top:      $(TOP)/1_synth.v
floorplan-top:  $(TOP)/2_floorplan.odb
gpl-top:        $(TOP)/5_gpl.checked
place-top:      $(TOP)/6_dpl.odb
cts-top:        $(TOP)/7_cts.odb
grt-top:        $(TOP)/8_grt.odb
route-top:      $(TOP)/9_drt.odb
recover-top:    $(TOP)/9_recover.odb
final-top:      $(TOP)/final.gds

check-floorplan: $(LANE)/6_dpl.odb $(PLACED_TOP)/6_dpl.odb $(LANE)/flu_lane.lef
	$(FLOORPLAN_CHECK)

# The lane's abstract keeps the outline, pins and obstructions of the
# release that ABSTRACT_RELEASE names.
ABSTRACT_RELEASE ?= 2.0
check-abstract: $(LANE)/flu_lane.lef
	python3 scripts/compare_lef.py release/$(ABSTRACT_RELEASE)/flu_lane.abstract.json $(LANE)/flu_lane.lef \
	  --macro flu_lane

images: doc/flu_lane.png doc/flu_top.png

# Sign-off's early checks read the placed DEF, which holds the stitched scan
# ports that the constraints name. Every run names the lane that it reads.
early-lane: $(LANE)/6_dpl.odb
	signoff run signoff/flu_lane_150.toml --early $(LANE)/6_dpl.def -D lane=$(LANE)
early-top: $(TOP)/6_dpl.odb $(LANE_VIEWS)
	signoff run signoff/flu_top_150.toml --early $(TOP)/6_dpl.def -D lane=$(LANE) -D top=$(TOP)

# The function checks of CI: the bench with its mutants and, since the RTL
# freeze, its coverage. Each level's run has its own folder.
CI_CHECKS := lock,design,bench,coverage,mutants

bench-signoff:
	signoff run signoff/flu_lane_150.toml --only $(CI_CHECKS) -D lane=$(LANE) --out $(BUILD)/signoff_ci_lane \
	  -j $(CI_THREADS)
	signoff run signoff/flu_top_150.toml --only $(CI_CHECKS) -D lane=$(LANE) -D top=$(TOP) --out $(BUILD)/signoff_ci_top \
	  -j $(CI_THREADS)

# Whole sign-off runs, the lane first, because the top's check of levels
# reads the lane's recorded run. Each takes tens of minutes.
SIGNOFF_THREADS ?= 10

signoff-lane: $(LANE)/final.gds $(LANE_VIEWS)
	signoff run signoff/flu_lane_150.toml -D lane=$(LANE) --record --out $(BUILD)/signoff_lane -j $(SIGNOFF_THREADS)
signoff-top: $(TOP)/final.gds $(LANE)/final.gds $(LANE_VIEWS)
	signoff run signoff/flu_top_150.toml -D lane=$(LANE) -D top=$(TOP) --record \
	  --out $(BUILD)/signoff_top -j $(SIGNOFF_THREADS)

# The flow's slack at every endpoint of the routed levels, against sign-off's
# at the worst of its own, from the sign-off runs above. The flow writes
# the endpoints with the levels, so a check run finds them or fails.
ifeq ($(CHECK_ONLY),)
$(LANE)/endpoints.txt: $(LANE)/final.def scripts/flow_endpoints.tcl
	$(call place_route,scripts/flow_endpoints.tcl,$(LANE),endpoints,ENDPOINTS_FILE=$@)
$(TOP)/endpoints.txt: $(TOP)/final.def scripts/flow_endpoints.tcl
	$(call place_route,scripts/flow_endpoints.tcl,$(TOP),endpoints,ENDPOINTS_FILE=$@)
endif
endpoints: $(LANE)/endpoints.txt $(TOP)/endpoints.txt

compare-timers: $(LANE)/endpoints.txt $(TOP)/endpoints.txt
	python3 scripts/compare_timers.py --flow $(LANE)/endpoints.txt --signoff $(BUILD)/signoff_lane/timing/func \
	  --level flu_lane
	python3 scripts/compare_timers.py --flow $(TOP)/endpoints.txt --signoff $(BUILD)/signoff_top/timing/func \
	  --level flu_top
	$(call place_route,scripts/transitions_flow.tcl,$(LANE),transitions_flow_func,LEVEL=flu_lane \
	  RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports SDC_FILE=$(LANE_SDC) BLOCK_LIBS= \
	  SIGNOFF_MODE=func TRANSITION_FILE=$(LANE)/transitions_flow_func.txt)
	$(call place_route,scripts/transitions_flow.tcl,$(LANE),transitions_flow_shift,LEVEL=flu_lane \
	  RESULTS_DIR=$(LANE) REPORTS_DIR=$(LANE)/reports SDC_FILE=$(LANE_SDC) BLOCK_LIBS= \
	  SIGNOFF_MODE=shift TRANSITION_FILE=$(LANE)/transitions_flow_shift.txt)
	$(call place_route,scripts/transitions_flow.tcl,$(TOP),transitions_flow_func,LEVEL=flu_top \
	  RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) BLOCK_LIBS=$(LANE)/flu_lane_slow.lib \
	  BLOCK_TREE_LATENCY=mean SIGNOFF_MODE=func TRANSITION_FILE=$(TOP)/transitions_flow_func.txt)
	$(call place_route,scripts/transitions_flow.tcl,$(TOP),transitions_flow_shift,LEVEL=flu_top \
	  RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) BLOCK_LIBS=$(LANE)/flu_lane_slow.lib \
	  BLOCK_TREE_LATENCY=mean SIGNOFF_MODE=shift TRANSITION_FILE=$(TOP)/transitions_flow_shift.txt)
	python3 scripts/compare_transitions.py --level flu_lane --signoff $(BUILD)/signoff_lane --flow $(LANE) \
	  --libraries $(LANE) --threads $(PNR_THREADS)
	python3 scripts/compare_transitions.py --level flu_top --signoff $(BUILD)/signoff_top --flow $(TOP) \
	  --libraries $(LANE) --threads $(PNR_THREADS)

# The nets of the pins that a sign-off run of the top lists over the
# transition limit, as sign-off and the flow read them
SLEW_CAUSE_RUN ?= $(BUILD)/signoff_top

.PHONY: slew-cause
slew-cause: $(TOP)/final.def
	python3 scripts/slew_cause.py pins --signoff $(SLEW_CAUSE_RUN) > $(TOP)/slew_cause_pins.txt
	$(call place_route,scripts/transitions_flow.tcl,$(TOP),slew_cause_flow_func,LEVEL=flu_top \
	  RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) BLOCK_LIBS=$(LANE)/flu_lane_slow.lib \
	  BLOCK_TREE_LATENCY=mean SIGNOFF_MODE=func TRANSITION_PINS=$(TOP)/slew_cause_pins.txt \
	  TRANSITION_FILE=$(TOP)/slew_cause_flow_func.txt)
	$(call place_route,scripts/transitions_flow.tcl,$(TOP),slew_cause_flow_shift,LEVEL=flu_top \
	  RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) BLOCK_LIBS=$(LANE)/flu_lane_slow.lib \
	  BLOCK_TREE_LATENCY=mean SIGNOFF_MODE=shift TRANSITION_PINS=$(TOP)/slew_cause_pins.txt \
	  TRANSITION_FILE=$(TOP)/slew_cause_flow_shift.txt)
	python3 scripts/slew_cause.py table --signoff $(SLEW_CAUSE_RUN) --flow $(TOP) --pins $(TOP)/slew_cause_pins.txt \
	  --libraries $(LANE) --threads $(PNR_THREADS)

# The whole sign-off: both levels to GDS, the command at both levels and
# every own check. The steps read the levels through a run with CHECK_ONLY
# set, so none of them can start the flow. Each step runs, whatever the
# ones before it gave, and the target fails if any of them failed. The
# activity check's mutants come from the whole runs.
CHECK_RUN = $(MAKE) --no-print-directory CHECK_ONLY=1 MUTANTS_LANE=$(BUILD)/signoff_lane \
  MUTANTS_TOP=$(BUILD)/signoff_top

SIGNOFF_STEPS := signoff-lane signoff-top flat-all scan-check reset-check prove-spacing check-floorplan \
                 check-abstract check-spares base-check equiv-lane compare-timers \
                 activity-check activity-mutants

signoff: final-lane views-lane final-top endpoints
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  case $$step in \
	    equiv-lane) $(MAKE) --no-print-directory $$step || failed="$$failed $$step";; \
	    *) $(CHECK_RUN) $$step || failed="$$failed $$step";; \
	  esac; \
	done; \
	echo "==== summary"; \
	for step in $(SIGNOFF_STEPS); do \
	  case " $$failed " in *" $$step "*) echo "$$step: FAIL";; *) echo "$$step: PASS";; esac; \
	done; \
	test -z "$$failed"

# Hand-off views of the levels as they stand
handoff: final-lane views-lane final-top
	$(CHECK_RUN) handoff-views

ci: bench-signoff reset-check prove-spacing gpl-lane equiv-lane early-lane early-top check-floorplan activity-check activity-mutants

clean:
	rm -rf $(LANE) $(TOP)
-include scripts/flat.mk
include tests/formal/formal.mk
include scripts/handoff.mk
include scripts/release.mk
include scripts/spares.mk
include scripts/activity.mk
