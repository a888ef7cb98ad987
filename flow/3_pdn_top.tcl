# ============================================================================
# 3_pdn_top.tcl : top power grid
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 2_floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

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
# Top logic
# ----------------------------------------------------------------------------
# TopMetal2 straps run from the west edge to the east edge across the south
# half. North of the blocked corner's lower edge they stop at the corner,
# whose routing blockage cuts them, and the TopMetal1 straps in the top
# logic tie them to the south half.
define_pdn_grid -name core -voltage_domains CORE -pins $horizontal_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $vertical_layer -width $vertical_width \
  -pitch $vertical_pitch -offset $vertical_offset
add_pdn_stripe -grid core -layer $horizontal_layer -width $horizontal_width \
  -pitch $horizontal_pitch -offset $horizontal_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $vertical_layer]
add_pdn_connect -grid core -layers [list $vertical_layer $horizontal_layer]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# A lane's supply pins are its TopMetal1 straps, joined to the TopMetal2
# straps that cross it.
define_pdn_grid -name lanes -macro -cells [list $lane_master] -grid_over_boundary
add_pdn_connect -grid lanes -layers [list $vertical_layer $horizontal_layer]

# ----------------------------------------------------------------------------
# FIFO
# ----------------------------------------------------------------------------
define_pdn_grid -name fifo -macro -cells [list $fifo_master] -grid_over_boundary
add_pdn_stripe -grid fifo -layer Metal5 -width $fifo_strap_width \
  -pitch $fifo_strap_pitch -offset [expr {$fifo_strap_pitch / 2.0}]
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers [list Metal5 $vertical_layer]

pdngen

# ----------------------------------------------------------------------------
# Signal keep-out over the lanes
# ----------------------------------------------------------------------------
# The lanes' own abstract closes Metal1 to Metal5, and these close the two
# top metals to the top's signals.
foreach inst [find_insts $lane_master] {
  set box [$inst getBBox]
  foreach name $lane_cover_layers {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

save_stage 3_pdn
