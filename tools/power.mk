# ============================================================================
# power.mk : idle power of the routed levels
# ============================================================================

# The routed top, with the routed lane in its four places, runs the bench's
# idle case. The whole netlist is dumped from just before the first power
# mark to the end of the run, and the router's power report reads the window
# between the marks at the typical corner, once for the lane with u_lane0's
# activity and once for the top with the lanes as blocks. The run reads the
# levels that LANE and TOP point to as they stand, and never starts the flow.
POWER_DIR     ?= $(BUILD)/power_idle
POWER_TEST    := idle
POWER_THREADS := 4
POWER_VCD     ?= $(POWER_DIR)/$(POWER_TEST).vcd
POWER_LOG     ?= $(POWER_DIR)/$(POWER_TEST).log
POWER_BENCH   := power_window_tb
POWER_SCOPE   := $(POWER_BENCH)/bench/dut

# The dump needs the nets whose names begin with an underscore, which are
# most of a synthesized netlist's.
POWER_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --x-initial unique --x-assign unique +define+FUNCTIONAL \
               --trace --trace-underscore --top-module $(POWER_BENCH) -j $(POWER_THREADS)

.PHONY: power-idle power-idle-sim power-idle-report

power-idle: power-idle-sim
	$(MAKE) --no-print-directory power-idle-report

# ----------------------------------------------------------------------------
# Netlist run
# ----------------------------------------------------------------------------
# The window is placed from the RTL run of the same case, and the netlist
# run must pass and print the same marks.
power-idle-sim: $(BENCH_DIR)/$(POWER_TEST).log $(BENCH_SRAM) $(BENCH_SOURCES) $(CELL_MODEL_FILES) \
                scripts/power_window_tb.sv
	$(call bench_verdict,$<,$(POWER_TEST))
	@for netlist in $(LANE)/final.v $(TOP)/final.v; do \
	  test -s $$netlist || { echo "power-idle: no routed netlist $$netlist"; exit 1; }; \
	done
	rm -rf $(POWER_DIR)/obj $(POWER_VCD) $(POWER_LOG)
	mkdir -p $(POWER_DIR)

	$(SIM_TOOL) $(POWER_FLAGS) --Mdir $(POWER_DIR)/obj -o $(POWER_BENCH) \
	  $(BENCH_SRAM) rtl/flu_pkg.sv $(LANE)/final.v $(TOP)/final.v $(BENCH_SOURCES) scripts/power_window_tb.sv \
	  $(CELL_MODELS) > $(POWER_DIR)/build.log 2>&1 || { tail -30 $(POWER_DIR)/build.log; exit 1; }

	from=$$(awk '$$1 == "FIGURE" && $$2 == "power_from_ns" {print $$3}' $<); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "power_to_ns" {print $$3}' $<); \
	$(POWER_DIR)/obj/$(POWER_BENCH) +test=$(POWER_TEST) $(BENCH_CLOCK) +dump_from_ns=$$from +dump_to_ns=$$to \
	  +dump_file=$(POWER_VCD) > $(POWER_LOG) 2>&1; \
	echo "power-idle: netlist run, window $$from to $$to ns, simulator exit $$?"

	$(call bench_verdict,$(POWER_LOG),$(POWER_TEST) on the routed netlists)
	@diff <(grep "^FIGURE power_" $<) <(grep "^FIGURE power_" $(POWER_LOG)) \
	  || { echo "power-idle: the netlist run's marks differ from the RTL run's"; exit 1; }

# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------
# The lane's session runs first, because the top's adds the lanes' figure to
# its own for the unit.
POWER_SESSION = POWER_LOG=$(POWER_LOG) POWER_VCD=$(POWER_VCD) POWER_LANE_DIR=$(LANE) \
                POWER_LANE_RESULT=$(POWER_DIR)/flu_lane.power

power-idle-report:
	rm -f $(POWER_DIR)/flu_lane.power $(POWER_DIR)/flu_top.power
	$(call place_route,scripts/power_idle.tcl,$(POWER_DIR),power_flu_lane,$(POWER_SESSION) \
	  POWER_LEVEL=flu_lane POWER_LEVEL_DIR=$(LANE) POWER_SDC=$(LANE_SDC) POWER_SCOPE=$(POWER_SCOPE)/u_lane0 \
	  POWER_RESULT=$(POWER_DIR)/flu_lane.power,$(POWER_THREADS))
	$(call place_route,scripts/power_idle.tcl,$(POWER_DIR),power_flu_top,$(POWER_SESSION) \
	  POWER_LEVEL=flu_top POWER_LEVEL_DIR=$(TOP) POWER_SDC=$(TOP_SDC) POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_RESULT=$(POWER_DIR)/flu_top.power,$(POWER_THREADS))
	@grep -h "^power-idle" $(POWER_DIR)/logs/power_flu_lane.log $(POWER_DIR)/logs/power_flu_top.log
