# ============================================================================
# handoff.mk : views of the routed unit for chip integration
# ============================================================================

# The hand-off reads the routed files of both levels and the flat clock
# reports as they stand, and never starts the flow. A missing or empty
# input fails it, and so does any failed check of the views.
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_STA    ?= sta
HANDOFF_MODES  := func shift
HANDOFF_VIEWS  := gds lef lib netlist spef sdc clock

# Each result's own record (.built) gives the input record and the hashes
# that the checks compare.
HANDOFF_LANE_FILES := final.def final.odb final.v final.gds final.spef final_slow.spef \
  final_fast.spef flu_lane.lef flu_lane_slow.lib flu_lane_typ.lib flu_lane_fast.lib views.inputs \
  flu_lane_slow.lib.built flu_lane_typ.lib.built flu_lane_fast.lib.built gds.inputs final.gds.built
HANDOFF_TOP_FILES  := final.def final.odb final.v final.gds final.spef final_slow.spef \
  final_fast.spef gds.inputs final.gds.built
HANDOFF_INPUTS = $(addprefix $(LANE)/,$(HANDOFF_LANE_FILES)) $(addprefix $(TOP)/,$(HANDOFF_TOP_FILES)) \
  $(FLAT)/clock_slow.rpt $(FLAT)/clock_typ.rpt $(FLAT)/clock_fast.rpt $(TOP_SDC)

HANDOFF_LANE = LEVEL=flu_lane ROUTED_DIR=$(LANE) RESULTS_DIR=$(HANDOFF)/work/flu_lane \
  REPORTS_DIR=$(HANDOFF)/reports SDC_FILE=$(LANE_SDC) BLOCK_LEFS= BLOCK_LIBS=

# The top's sessions read the lane's views as written, never the flow's
# copies with clock-tree delays moved to the mean sink.
HANDOFF_TOP  = LEVEL=flu_top ROUTED_DIR=$(TOP) RESULTS_DIR=$(HANDOFF)/work/flu_top \
  REPORTS_DIR=$(HANDOFF)/reports BLOCK_LEFS= BLOCK_TREE_LATENCY=

.PHONY: handoff-views

# $(call handoff_views,CORNER,LEF)
define handoff_views
	$(call place_route,flow/handoff_views.tcl,$(HANDOFF),views_$(1),$(HANDOFF_TOP) \
	  SDC_FILE=$(TOP_SDC) BLOCK_LIBS=$(HANDOFF)/lib/flu_lane_$(1).lib VIEW_CORNER=$(corner_$(1)) \
	  VIEW_SPEF=$(HANDOFF)/spef/flu_top_$(1).spef VIEW_LIB=$(HANDOFF)/lib/flu_top_$(1).lib VIEW_LEF=$(2))

endef

HANDOFF_SDC_VIEWS = BLOCK_LIBS=$(HANDOFF)/lib/flu_lane_slow.lib BLOCK_FAST_LIBS=$(HANDOFF)/lib/flu_lane_fast.lib \
  SPEF_SLOW=$(HANDOFF)/spef/flu_top_slow.spef SPEF_FAST=$(HANDOFF)/spef/flu_top_fast.spef

# Each mode's constraints are written from the source file, then read alone
# in a second session, whose slack the check compares with the first.
# $(call handoff_sdc,MODE)
define handoff_sdc
	$(call place_route,flow/handoff_sdc.tcl,$(HANDOFF),sdc_$(1),$(HANDOFF_TOP) $(HANDOFF_SDC_VIEWS) \
	  SIGNOFF_MODE=$(1) SDC_FILE=$(TOP_SDC) RESOLVED_SDC=$(HANDOFF)/sdc/flu_top_$(1).sdc \
	  SLACK_FILE=$(HANDOFF)/reports/sdc_$(1)_source.slack)
	$(call place_route,flow/handoff_sdc.tcl,$(HANDOFF),sdc_$(1)_resolved,$(HANDOFF_TOP) $(HANDOFF_SDC_VIEWS) \
	  SIGNOFF_MODE=$(1) SDC_FILE=$(HANDOFF)/sdc/flu_top_$(1).sdc RESOLVED_SDC= \
	  SLACK_FILE=$(HANDOFF)/reports/sdc_$(1)_resolved.slack)

endef

handoff-views:
	rm -rf $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) logs reports work) $(HANDOFF)/*.sha256
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) logs reports work)
	@status=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing or empty input $$file"; status=1; fi; \
	done; \
	exit $$status
	sha256sum $(HANDOFF_INPUTS) > $(HANDOFF)/inputs.sha256

# ----------------------------------------------------------------------------
# Copies of the routed views
# ----------------------------------------------------------------------------
	cp $(LANE)/final.gds $(HANDOFF)/gds/flu_lane.gds
	cp $(TOP)/final.gds $(HANDOFF)/gds/flu_top.gds
	cp $(LANE)/flu_lane.lef $(HANDOFF)/lef/flu_lane.lef
	cp $(LANE)/flu_lane_slow.lib $(LANE)/flu_lane_typ.lib $(LANE)/flu_lane_fast.lib $(HANDOFF)/lib/
	cp $(LANE)/final_slow.spef $(HANDOFF)/spef/flu_lane_slow.spef
	cp $(LANE)/final_fast.spef $(HANDOFF)/spef/flu_lane_fast.spef
	cp $(TOP)/final_slow.spef $(HANDOFF)/spef/flu_top_slow.spef
	cp $(TOP)/final_fast.spef $(HANDOFF)/spef/flu_top_fast.spef
	cat $(LANE)/final.v $(TOP)/final.v > $(HANDOFF)/netlist/flu_top.v
	cp $(FLAT)/clock_slow.rpt $(FLAT)/clock_typ.rpt $(FLAT)/clock_fast.rpt $(HANDOFF)/clock/

# ----------------------------------------------------------------------------
# Power netlists and typical parasitics
# ----------------------------------------------------------------------------
	$(call place_route,flow/handoff_level.tcl,$(HANDOFF),level_flu_lane,$(HANDOFF_LANE) \
	  POWER_NETLIST=$(HANDOFF)/work/flu_lane_power.v TYPICAL_SPEF=$(HANDOFF)/spef/flu_lane_typ.spef)
	$(call place_route,flow/handoff_level.tcl,$(HANDOFF),level_flu_top,$(HANDOFF_TOP) \
	  SDC_FILE=$(TOP_SDC) BLOCK_LIBS=$(HANDOFF)/lib/flu_lane_slow.lib \
	  POWER_NETLIST=$(HANDOFF)/work/flu_top_power.v TYPICAL_SPEF=$(HANDOFF)/spef/flu_top_typ.spef)
	cat $(HANDOFF)/work/flu_lane_power.v $(HANDOFF)/work/flu_top_power.v > $(HANDOFF)/netlist/flu_top_power.v

# ----------------------------------------------------------------------------
# Timing models, abstract and constraints of the top
# ----------------------------------------------------------------------------
	$(call handoff_views,slow,$(HANDOFF)/lef/flu_top.lef)
	$(call handoff_views,typ,)
	$(call handoff_views,fast,)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Both abstracts must keep the outline, pins and obstructions of the release
# that ABSTRACT_RELEASE names.
# The list of views and their hashes is written only once every check has
# passed.
	$(HANDOFF_PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --lane $(LANE) --top $(TOP) \
	  --flat $(FLAT) --tech-lef $(TECH_LEF) --flow $(FLOW_DIR) --sta $(HANDOFF_STA) \
	  --liberty $(CELL_LIB) $(filter-out $(CELL_LIB),$(LANE_LIBS) $(TOP_LIBS))
	python3 scripts/compare_lef.py release/$(ABSTRACT_RELEASE)/flu_lane.abstract.json $(HANDOFF)/lef/flu_lane.lef \
	  --macro flu_lane
	python3 scripts/compare_lef.py release/$(ABSTRACT_RELEASE)/flu_top.abstract.json $(HANDOFF)/lef/flu_top.lef \
	  --macro flu_top
	cd $(HANDOFF) && find $(HANDOFF_VIEWS) -type f | sort | xargs sha256sum > views.sha256
