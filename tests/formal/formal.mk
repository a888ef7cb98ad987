# ============================================================================
# formal.mk : formal proofs of the top logic
# ============================================================================

SBY          ?= sby
FORMAL_BUILD ?= build/formal
SPACING_JOB  ?= tests/formal/flu_dealer_spacing.sby

.PHONY: prove-spacing

# Only PASS in the status file counts, so an undecided induction fails the
# target even if the exit code were zero.
prove-spacing: $(SPACING_JOB) tests/formal/flu_dealer_spacing.sv rtl/flu_pkg.sv rtl/flu_dealer.sv \
               rtl/flu_clock_gate.sv tb/sg13g2_slgcp_1.v
	mkdir -p $(FORMAL_BUILD)
	$(SBY) -f -j 2 -d $(FORMAL_BUILD)/flu_dealer_spacing $(SPACING_JOB)
	grep -q '^PASS' $(FORMAL_BUILD)/flu_dealer_spacing/status
