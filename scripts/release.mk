# ============================================================================
# release.mk : base layer records of a release
# ============================================================================

# Both targets read the routed DEFs as they stand and never start the
# flow. BASE_BUILD and BASE_RECORDS point them at other folders.
RELEASE      ?= 2.3
BASE_BUILD   ?= $(BUILD)
BASE_RECORDS ?= release/$(RELEASE)
BASE_LEVELS  := flu_lane flu_top
BASE_KIT      = $(PDK_ROOT)/ihp-sg13g2

.PHONY: base-record base-check

base-record:
	@for level in $(BASE_LEVELS); do \
	  python3 scripts/base_layers.py write --def $(BASE_BUILD)/$$level/final.def --level $$level \
	    --release $(RELEASE) --kit $(BASE_KIT) --tools '$(TOOL_RELEASES)' \
	    -o $(BASE_RECORDS)/$$level.base || exit 1; \
	done

# Every level is compared, whatever the one before it gave.
base-check:
	@failed=0; for level in $(BASE_LEVELS); do \
	  python3 scripts/base_layers.py check --def $(BASE_BUILD)/$$level/final.def \
	    --record $(BASE_RECORDS)/$$level.base --kit $(BASE_KIT) --tools '$(TOOL_RELEASES)' \
	    || failed=$$((failed + 1)); \
	done; \
	echo "$$(( $(words $(BASE_LEVELS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
