# ============================================================================
# sim.mk : testbench build and runs with the simulator
# ============================================================================

SIM_TOOL    := poppy verilate
SIM_THREADS ?= 4

BENCH_DIR   := build/bench
BENCH_TOP   := flu_tb
BENCH_TESTS := workload stalls apb tables ends precision apb_reset core_reset half full_seen credit idle held_write
BENCH_CLOCK := +period_ns=6.66

# Every RTL file, the package first
BENCH_RTL := rtl/flu_pkg.sv $(filter-out rtl/flu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Kit memories in their functional form, behind the RTL wrappers. The table
# macros come from the bench's own models, which count their accesses.
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM := $(addprefix $(BENCH_SRAM_DIR)/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v) tb/flu_table_models.v

# Kit cells that the RTL instantiates (the spare clusters), read in place
# as libraries. The bench's own clock gate model is read as a source, so it
# is the one that the simulator takes.
CELL_MODEL_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODEL_FILES := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v
CELL_MODELS      := $(addprefix -v ,$(CELL_MODEL_FILES))

BENCH_SOURCES := tb/sg13g2_slgcp_1.v tb/flu_tb.sv
BENCH_CASES   := $(foreach test,$(BENCH_TESTS),$(addprefix tests/cases/$(test)_,ops.hex frag.hex color.hex tables.hex))

# Warnings are reported in the build log and stop nothing, as in sign-off.
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --x-initial unique --x-assign unique \
               +define+FUNCTIONAL --top-module $(BENCH_TOP) -j $(SIM_THREADS)

# Tracing of the activity check's bench. Seven levels and 32 bits keep every
# pin and port that the check reads and drop the SRAM models' insides and
# the wide data buses, which are most of the dump.
ACTIVITY_TRACE_FLAGS := --trace --trace-depth 7 --trace-max-width 32

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES) $(CELL_MODEL_FILES)
	mkdir -p $(BENCH_DIR)
	$(SIM_TOOL) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES) $(CELL_MODELS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes only when its log ends in BENCH PASS before the simulator's
# own closing lines and holds no BENCH FAIL, so a crash or a missing case
# file fails too.
define bench_verdict
	@if grep -q "BENCH FAIL" $(1) || ! grep -v "^- " $(1) | tail -1 | grep -qx "BENCH PASS"; then \
	  echo "bench $(2): FAIL"; grep "BENCH FAIL" $(1) | head -5; exit 1; \
	else \
	  echo "bench $(2): PASS $$(grep -h '^FIGURE' $(1) | tr '\n' ' ')"; \
	fi
endef

$(BENCH_DIR)/%.log: $(BENCH_DIR)/obj/$(BENCH_TOP) $(BENCH_CASES) FORCE
	-$(BENCH_DIR)/obj/$(BENCH_TOP) +test=$* $(BENCH_CLOCK) > $@ 2>&1

bench-%: $(BENCH_DIR)/%.log
	$(call bench_verdict,$<,$*)

.PHONY: bench bench-cases
bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_TESTS)))
	@failed=0; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  if grep -q "BENCH FAIL" $$log || ! grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS"; then \
	    echo "bench $$test: FAIL"; grep "BENCH FAIL" $$log | head -3; failed=$$((failed + 1)); \
	  else \
	    echo "bench $$test: PASS $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  fi; \
	done; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

bench-cases:
	python3 tests/gen_cases.py

# ============================================================================
# Own checks in four states
# ============================================================================
FOUR_STATE_TOOL  := poppy sim
FOUR_STATE_FLAGS := --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS)

# A log passes when it holds the check's pass line and no failure. The
# simulator's own closing warnings may follow the pass line. A crash or a
# time-out prints no pass line, and a nonzero exit is logged as a failure.
# $(call own_verdict,LOG,WORD,NAME)
define own_verdict
if grep -q "^$(2) FAIL" $(1) || ! grep -q "^$(2) PASS" $(1); then \
  echo "$(3): FAIL"; grep -h "^$(2) FAIL\|error" $(1) | head -5; false; \
else \
  echo "$(3): PASS $$(grep "^$(2) PASS" $(1) | cut -d' ' -f3-)"; \
fi
endef

# ----------------------------------------------------------------------------
# Reset check
# ----------------------------------------------------------------------------
# RESET_RTL_DIR points the check at another copy of the RTL.
RESET_DIR     ?= build/reset_check
RESET_RTL_DIR ?= rtl
RESET_RTL      = $(RESET_RTL_DIR)/flu_pkg.sv \
                 $(filter-out $(RESET_RTL_DIR)/flu_pkg.sv,$(sort $(wildcard $(RESET_RTL_DIR)/*.sv)))
RESET_BENCHES := flu_reset_tb flu_lane_reset_tb

.PHONY: reset-check
reset-check:
	@mkdir -p $(RESET_DIR)
	@failed=0; for bench in $(RESET_BENCHES); do \
	  $(FOUR_STATE_TOOL) --top $$bench $(FOUR_STATE_FLAGS) $(CELL_MODELS) $(BENCH_SRAM) $(RESET_RTL) tb/$$bench.sv \
	    > $(RESET_DIR)/$$bench.log 2>&1; \
	  status=$$?; \
	  test $$status -eq 0 || echo "RESET FAIL simulator exit $$status" >> $(RESET_DIR)/$$bench.log; \
	  $(call own_verdict,$(RESET_DIR)/$$bench.log,RESET,reset check $$bench) || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(RESET_BENCHES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Scan shift check
# ----------------------------------------------------------------------------
# Each level's routed netlist, or its placed one before routing, is
# shifted through with the chains that the flow recorded when it stitched
# them. The top holds the lanes by their ports alone and shifts its own six
# chains. flu_top_lanes reads the top's netlist with the lanes' netlist in
# place and shifts all 22 chains from the top's ports, so the lanes' chains
# run with the reset that the top gives them in scan mode. SCAN_BUILD
# points the check at another build folder.
SCAN_DIR    ?= build/scan_check
SCAN_BUILD  ?= build
SCAN_LEVELS ?= flu_lane flu_top flu_top_lanes

# The routed netlist is taken where it exists. A stage that the flow
# skips on unchanged inputs leaves its files' dates behind, so the dates
# cannot pick the latest.
scan_netlist = $(firstword $(wildcard $(SCAN_BUILD)/$(1)/final.v) $(SCAN_BUILD)/$(1)/6_dpl.v)

# Design of each level, where it differs from the level's name
scan_design_flu_top_lanes := flu_top
scan_design = $(or $(scan_design_$(1)),$(1))

scan_top_ports := --clock clk --clock pclk --hold rst_n=1 --hold presetn=1 --hold scan_mode=1 --hold scan_en=1

scan_ports_flu_lane       := --clock clk --hold rst_n=1 --hold scan_en=1
scan_ports_flu_top         = $(scan_top_ports) --block flu_lane=$(call scan_netlist,flu_lane) \
                             --stubs $(SCAN_DIR)/flu_top_blocks.v
scan_ports_flu_top_lanes   = $(scan_top_ports) \
                             --nested flu_lane $(call scan_netlist,flu_lane) $(SCAN_BUILD)/flu_lane/reports/scan_chains.txt
scan_blocks_flu_top       := $(SCAN_DIR)/flu_top_blocks.v
scan_blocks_flu_top_lanes  = $(call scan_netlist,flu_lane)

$(SCAN_DIR)/%.log: FORCE
	@mkdir -p $(SCAN_DIR)
	-python3 tests/scan_shift.py --netlist $(call scan_netlist,$(call scan_design,$*)) \
	  --chains $(SCAN_BUILD)/$(call scan_design,$*)/reports/scan_chains.txt \
	  --top $(call scan_design,$*) $(scan_ports_$*) -o $(SCAN_DIR)/$*_tb.sv > $@ 2>&1 \
	  && { $(FOUR_STATE_TOOL) --top scan_shift_tb $(FOUR_STATE_FLAGS) $(CELL_MODELS) $(BENCH_SRAM) \
	         $(scan_blocks_$*) $(call scan_netlist,$(call scan_design,$*)) $(SCAN_DIR)/$*_tb.sv >> $@ 2>&1 \
	       || echo "SCAN FAIL simulator exit $$?" >> $@; }

.PHONY: scan-check
scan-check: $(addprefix $(SCAN_DIR)/,$(addsuffix .log,$(SCAN_LEVELS)))
	@failed=0; for level in $(SCAN_LEVELS); do \
	  $(call own_verdict,$(SCAN_DIR)/$$level.log,SCAN,scan check $$level) || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(SCAN_LEVELS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Bench at CYCLES_PER_LIGHT = 2
# ============================================================================
# Outside CI. The package constant is set to 2 in a copy of rtl/. The case
# files stay at setting 1, so a run that the bench fails is reported and
# does not fail the target. A build failure, a run without a verdict line
# (crash, exit code, time-out) or a missing workload figure does.
CPL2_DIR         := build/cpl2
CPL2_RTL         := $(patsubst rtl/%,$(CPL2_DIR)/rtl/%,$(BENCH_RTL))
CPL2_FIGURES     := cycles_per_fragment latency_cycles
CPL2_FIGURE_TEST ?= workload
CPL2_TIMEOUT     ?= 600

.PHONY: bench-cpl2
bench-cpl2: $(BENCH_SRAM) $(BENCH_SOURCES) $(BENCH_CASES)
	rm -rf $(CPL2_DIR)/rtl $(CPL2_DIR)/obj $(CPL2_DIR)/logs
	mkdir -p $(CPL2_DIR)/rtl $(CPL2_DIR)/logs
	cp $(BENCH_RTL) $(CPL2_DIR)/rtl/

	sed -i 's/^\( *localparam int CYCLES_PER_LIGHT *= *\)1;/\12;/' $(CPL2_DIR)/rtl/flu_pkg.sv
	grep -q "^ *localparam int CYCLES_PER_LIGHT *= *2;" $(CPL2_DIR)/rtl/flu_pkg.sv \
	  || { echo "bench-cpl2: CYCLES_PER_LIGHT not set to 2 in the copy"; exit 1; }

	$(SIM_TOOL) $(BENCH_FLAGS) --Mdir $(CPL2_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_SRAM) $(CPL2_RTL) $(BENCH_SOURCES) $(CELL_MODELS) > $(CPL2_DIR)/logs/build.log 2>&1 \
	  || { tail -30 $(CPL2_DIR)/logs/build.log; exit 1; }

	@broken=0; failed=0; for test in $(BENCH_TESTS); do \
	  log=$(CPL2_DIR)/logs/$$test.log; \
	  timeout $(CPL2_TIMEOUT) $(CPL2_DIR)/obj/$(BENCH_TOP) +test=$$test $(BENCH_CLOCK) > $$log 2>&1; \
	  status=$$?; \
	  test $$status -eq 0 || echo "simulator exit $$status" >> $$log; \
	  verdict=$$(grep -v "^- " $$log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-cpl2 $$test: PASS $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  elif echo "$$verdict" | grep -q "^BENCH FAIL $$test: [0-9]* errors$$"; then \
	    echo "bench-cpl2 $$test: FAIL $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	    grep "^BENCH FAIL" $$log | head -3; failed=$$((failed + 1)); \
	  else \
	    echo "bench-cpl2 $$test: NO VERDICT"; tail -5 $$log; broken=$$((broken + 1)); \
	  fi; \
	done; \
	echo "bench-cpl2: $$(( $(words $(BENCH_TESTS)) - failed - broken )) passed, $$failed failed, $$broken without verdict"; \
	test $$broken -eq 0

	@missing=0; for figure in $(CPL2_FIGURES); do \
	  line=$$(grep -h "^FIGURE $$figure " $(CPL2_DIR)/logs/$(CPL2_FIGURE_TEST).log); \
	  if [ -n "$$line" ]; then echo "bench-cpl2 $$line"; \
	  else echo "bench-cpl2: no $$figure figure in run $(CPL2_FIGURE_TEST)"; missing=$$((missing + 1)); fi; \
	done; \
	test $$missing -eq 0

# ============================================================================
# Idle power of the routed levels
# ============================================================================
include tools/power.mk
