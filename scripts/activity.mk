# ============================================================================
# activity.mk : activity check of the group clock gates
# ============================================================================

# The bench runs the idle case, the core reset case and the workload with
# the simulator's value change dump, from which the check reads every group
# gate's gated clock and the ports and macro pins that its load condition
# needs. ACTIVITY_RTL_DIR points the check at another copy of the RTL.
ACTIVITY_DIR     ?= $(BUILD)/activity
ACTIVITY_RTL_DIR ?= rtl
ACTIVITY_RTL      = $(ACTIVITY_RTL_DIR)/flu_pkg.sv \
                    $(filter-out $(ACTIVITY_RTL_DIR)/flu_pkg.sv,$(sort $(wildcard $(ACTIVITY_RTL_DIR)/*.sv)))
ACTIVITY_CHECK   := python3 scripts/activity_check.py

# Sign-off's function runs of both levels, whose mutants are run again here
MUTANTS_LANE ?= $(BUILD)/signoff_ci_lane
MUTANTS_TOP  ?= $(BUILD)/signoff_ci_top

# The bench is built by the simulator's own rule with the activity module as
# its top and tracing on, in a folder of its own. It is built every time,
# because the rule does not follow a change of options.
# $(call activity_bench,DIR,RTL)
define activity_bench
	mkdir -p $(1)
	rm -f $(1)/obj/activity_tb
	$(MAKE) --no-print-directory BENCH_DIR=$(1) BENCH_TOP=activity_tb BENCH_RTL="$(2)" \
	  SIM_TOOL="$(SIM_TOOL) $(ACTIVITY_TRACE_FLAGS)" \
	  BENCH_SOURCES="$(BENCH_SOURCES) scripts/activity_tb.sv" $(1)/obj/activity_tb
endef

.PHONY: activity-check activity-mutants

activity-check:
	$(call activity_bench,$(ACTIVITY_DIR)/rtl,$(ACTIVITY_RTL))
	$(ACTIVITY_CHECK) run --bench $(ACTIVITY_DIR)/rtl/obj/activity_tb --form rtl --out $(ACTIVITY_DIR)/rtl \
	  --clock "$(BENCH_CLOCK)"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each level's mutated design holds every mutant, chosen by a plusarg. The
# lane's replaces flu_lane in its four places, and the top's is the whole
# unit with its lanes flattened. Both levels run even when the first fails.
# $(call mutant_rtl,MODULE,SIGNOFF_DIR)
mutant_rtl = rtl/flu_pkg.sv $(filter-out rtl/flu_pkg.sv rtl/$(1).sv,$(BENCH_RTL)) $(2)/mutants/mutated.v

activity-mutants:
	@for folder in $(MUTANTS_LANE) $(MUTANTS_TOP); do \
	  test -s $$folder/mutants/mutated.v -a -s $$folder/mutants/mutants.csv \
	    || { echo "activity-mutants: no mutated design or mutant list in $$folder/mutants"; exit 1; }; \
	done
	$(call activity_bench,$(ACTIVITY_DIR)/mutants_lane,$(call mutant_rtl,flu_lane,$(MUTANTS_LANE)))
	$(call activity_bench,$(ACTIVITY_DIR)/mutants_top,$(call mutant_rtl,flu_top,$(MUTANTS_TOP)))
	@status=0; \
	$(ACTIVITY_CHECK) mutants --level flu_lane --signoff $(MUTANTS_LANE) --form lane \
	  --bench $(ACTIVITY_DIR)/mutants_lane/obj/activity_tb --out $(ACTIVITY_DIR)/mutants_lane \
	  --clock "$(BENCH_CLOCK)" || status=1; \
	$(ACTIVITY_CHECK) mutants --level flu_top --signoff $(MUTANTS_TOP) --form top \
	  --bench $(ACTIVITY_DIR)/mutants_top/obj/activity_tb --out $(ACTIVITY_DIR)/mutants_top \
	  --clock "$(BENCH_CLOCK)" || status=1; \
	exit $$status
