# ============================================================================
# spares.mk : spare clusters of the routed levels against the RTL
# ============================================================================

# The check reads each level's routed DEF as it stands and never starts the
# flow, so a missing DEF fails it.
SPARES_CHECK := python3 scripts/check_spares.py --flow $(FLOW_DIR) --cluster rtl/flu_spare_cluster.sv

# With a metal-only patch, the top's used spare pins are taken from the
# patched netlist and checked against it, in function with scan held off.
SPARES_PATCHED ?=
SPARES_PATCH    = $(if $(SPARES_PATCHED),--patched $(SPARES_PATCHED) --netlist $(TOP)/final.v \
  --liberty $(CELL_LIB) $(call SRAM_LIB,RM_IHPSG13_2P_256x32_c2_bm_bist) $(LANE)/flu_lane_slow.lib \
  --constant scan_en=0 --constant scan_mode=0)

.PHONY: check-spares
check-spares:
	@status=0; \
	$(SPARES_CHECK) --level flu_lane --def $(LANE)/final.def --rtl rtl/flu_lane.sv || status=1; \
	$(SPARES_CHECK) --level flu_top --def $(TOP)/final.def --rtl rtl/flu_top.sv \
	  --lef $(LANE)/flu_lane.lef $(SPARES_PATCH) || status=1; \
	exit $$status
