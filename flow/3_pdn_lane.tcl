# ============================================================================
# 3_pdn_lane.tcl : lane power grid
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# TopMetal1 straps are the lane's supply pins, so the top reaches them from
# its TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name tables -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid tables -layer Metal5 -width $table_strap_width \
  -pitch $table_strap_pitch -offset [expr {$table_strap_pitch / 2.0}]
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers [list Metal5 $strap_layer]

pdngen

save_stage 3_pdn
