# ============================================================================
# flu_lane.tcl : settings of the lane, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization     0.52
set growth          0.14
set lane_die        {1393.44 1277.64}
set core_margin_x   10.08
set core_margin_y   11.34

source $::env(FLOW_DIR)/chip.tcl

set macro_halo      40
set table_channel   30.24
set table_64        RM_IHPSG13_1P_256x64_c2_bm_bist
set table_32        RM_IHPSG13_1P_256x32_c2_bm_bist

# Pins stand along the north edge in groups
# as below: name patterns, start and end as shares of the edge.
set clock_pin       clk

# Release 2.1 keeps release 2.0's abstract, so every pin is taken from its
# record, written from release 2.0's routed lane by scripts/pin_record.py.
set pin_record      release/2.0/flu_lane.pins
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

# Global routing keeps back part of each layer's capacity. Metal2 is held
# back most, because crowding it slows detailed routing the most.
set layer_adjustments {
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}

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

# A clock gate whose enable comes from an input port through at most
# port_gate_cells cells, buffers and inverters aside, stands this far
# inside the port's pin. Reset and test ports reach every gate and are
# passed over.
set port_gate_cells     2
set port_gate_distance  20.0
set port_gate_ignored   {rst_n scan_*}

# Spare clusters go first to the placed centres of these groups, then
# wherever a flop lies beyond the reach of every cluster.
set spare_reach     250
set spare_margin    0.95
set spare_groups {
  {control     {gate_count* slot_* valid_line* first_line* last_line*}}
  {table_index {u_lut_index.*}}
  {accumulate  {u_accum.*}}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The lane's share of the flat skew is 0.3 ns over flops and table clock
# pins together. A bound of 0.25 ns gave a little more setup and hold
# slack, but spread the flops and table clock pins over 0.370 ns, so the
# bound stays at 0.15 ns. The kit's fanout limit of 8 binds the tree's
# leaves too.
set cts_max_skew        0.15
set cts_cluster_size    8
set cts_cluster_span    60
set cts_root_buffer     sg13g2_buf_16
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_insertion   2.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin        0.15
set hold_margin         0.05
set macro_hold_extra    0.05

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell        sg13g2_antennanp
