# ============================================================================
# 8_grt.tcl : global route, repair on routes and antennas
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 7_cts
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra

set_level_routing_layers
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
# The stage fails where any gcell edge has more wires than free tracks, so
# that detailed routing only starts on a route that fits.
source $::env(PNR_CHECKS)
proc check_overflow {text label} {
  global reports
  set overflow [global_route_overflow $text]
  set report [open $reports/8_grt_overflow.txt a]
  puts $report [format "%-8s over_adjusted_tracks %6d  short_edges %4d" $label \
    [dict get $overflow over_tracks] [dict get $overflow short_edges]]
  close $report
  if {[dict get $overflow short_edges] > 0} {
    error "global route $label leaves [dict get $overflow short_edges] gcell edges short of tracks"
  }
}
file delete $reports/8_grt_overflow.txt

utl::teeStringBegin
global_route -congestion_report_file $reports/8_grt_congestion.rpt -verbose
check_overflow [utl::teeStringEnd] first

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 8_grt_before_repair

global_route -start_incremental
repair_electrical
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
repair_shift_hold $hold_margin $macro_hold_extra
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repair.rpt
check_overflow [utl::teeStringEnd] repaired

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
