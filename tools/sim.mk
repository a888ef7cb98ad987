# ============================================================================
# sim.mk : testbench build and runs with the simulator
# ============================================================================

SIM_TOOL    := poppy verilate
SIM_THREADS ?= 4

BENCH_DIR   := build/bench
BENCH_TOP   := flu_tb
BENCH_TESTS := workload stalls apb tables ends precision apb_reset core_reset
BENCH_CLOCK := +period_ns=7.14

# Every RTL file, the package first
BENCH_RTL := rtl/flu_pkg.sv $(filter-out rtl/flu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Kit memories in their functional form, behind the RTL wrappers
BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_SRAM := $(addprefix $(BENCH_SRAM_DIR)/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v)

BENCH_SOURCES := tb/sg13g2_slgcp_1.v tb/flu_tb.sv
BENCH_CASES   := $(foreach test,$(BENCH_TESTS),$(addprefix tests/cases/$(test)_,ops.hex frag.hex color.hex tables.hex))

# Warnings are reported in the build log and stop nothing, as in sign-off.
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               --x-initial unique --x-assign unique \
               +define+FUNCTIONAL --top-module $(BENCH_TOP) -j $(SIM_THREADS)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(SIM_TOOL) $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $^ \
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
