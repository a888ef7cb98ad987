# ============================================================================
# flu_lane.tcl : settings of the lane, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization     0.52
set growth          0.25
set core_margin_x   10.08
set core_margin_y   11.34

source $::env(FLOW_DIR)/chip.tcl

set macro_halo      40
set table_64        RM_IHPSG13_1P_256x64_c2_bm_bist
set table_32        RM_IHPSG13_1P_256x32_c2_bm_bist

# Pin groups along the north edge: name patterns, start and end as shares
# of the edge. The clock pin sits alone at the middle.
set clock_pin       clk
set pin_layers      {Metal2 Metal4}
set pin_groups {
  {frag_*                              0.03 0.29}
  {bc_*                                0.31 0.48}
  {rst_n cfg_* scan_en                 0.52 0.58}
  {res_*                               0.60 0.80}
  {scan_in* scan_out*                  0.82 0.86}
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width      0.44
set strap_layer     TopMetal1
set strap_width     2.2
set strap_pitch     75.6
set strap_offset    13.6
set table_strap_width  3.0
set table_strap_pitch  20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each chain: clock, scan input, scan output
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
}
set scan_enable     scan_en
set max_chain       1000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
