# ============================================================================
# flat.mk : flat checks across the lane and the top
# ============================================================================

# The checks read the last routed files of both levels as they stand, and
# never start the flow. A missing file fails them.
FLAT         := $(BUILD)/flat
FLAT_THREADS := 4
FLAT_MODES   := func shift
FLAT_CORNERS := slow typ fast
FLAT_INPUTS   = LANE_DIR=$(LANE) TOP_DIR=$(TOP) FLAT_DIR=$(FLAT)
FLAT_LEFS     = $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

.PHONY: flat-timing flat-clock hold-buffers channels flat-all

# $(call flat_session,SCRIPT,MODE,CORNER)
define flat_session
	$(call place_route,scripts/flat_$(1).tcl,$(FLAT),$(1)_$(2)_$(3),$(FLAT_INPUTS) SIGNOFF_MODE=$(2) FLAT_CORNER=$(3),$(FLAT_THREADS))

endef

# ----------------------------------------------------------------------------
# Flat timing and clock
# ----------------------------------------------------------------------------
# One session for each mode and corner, because a session with several
# corners mixes their clock latencies.
flat-timing:
	mkdir -p $(FLAT) && rm -f $(FLAT)/timing_*
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,timing,$(mode),$(corner))))
	python3 scripts/flat_judge.py timing $(FLAT)

flat-clock:
	mkdir -p $(FLAT) && rm -f $(FLAT)/clock_*
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,clock,func,$(corner)))
	python3 scripts/flat_judge.py clock $(FLAT)

# ----------------------------------------------------------------------------
# Hold buffers, utilization and channels
# ----------------------------------------------------------------------------
hold-buffers:
	python3 scripts/flat_hold_buffers.py --lef $(FLAT_LEFS) $(LANE)/flu_lane.lef \
	  --level flu_lane=$(LANE)/final.def --level flu_top=$(TOP)/final.def

channels:
	python3 scripts/flat_channels.py --lef $(FLAT_LEFS) --lane-lef $(LANE)/flu_lane.lef \
	  --lane-def $(LANE)/5_gpl.def --top-def $(TOP)/final.def

# Every check runs, and the target fails if any of them did.
flat-all:
	@status=0; \
	for target in flat-timing flat-clock hold-buffers channels; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
