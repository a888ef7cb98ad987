# ============================================================================
# spares.mk : spare clusters of the routed levels against the RTL
# ============================================================================

# The check reads each level's routed DEF as it stands and never starts the
# flow, so a missing DEF fails it.
SPARES_CHECK := python3 scripts/check_spares.py --flow $(FLOW_DIR) --cluster rtl/flu_spare_cluster.sv

.PHONY: check-spares
check-spares:
	@status=0; \
	$(SPARES_CHECK) --level flu_lane --def $(LANE)/final.def --rtl rtl/flu_lane.sv || status=1; \
	$(SPARES_CHECK) --level flu_top --def $(TOP)/final.def --rtl rtl/flu_top.sv \
	  --lef $(LANE)/flu_lane.lef || status=1; \
	exit $$status
