# ============================================================================
# 5_gpl.tcl : first global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 4_scan
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_level_routing_layers
global_placement -density $place_density -timing_driven

save_stage 5_gpl
