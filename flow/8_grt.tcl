# ============================================================================
# 8_grt.tcl : global route, repair on routes and antennas
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 7_cts
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Diodes at the lanes' edges
# ----------------------------------------------------------------------------
if {[info exists lane_master]} {
  source $::env(FLOW_DIR)/lane_diodes.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Routing stops here on any overflow, so that detailed routing only starts
# on a route that fits.
global_route -congestion_report_file $reports/8_grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin 10
check_placement
check_antennas -report_file $reports/8_grt_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 8_grt
report_clock_sinks $reports/8_grt_clock.txt [macro_clock_pins] $cts_max_insertion

save_stage 8_grt
