# ============================================================================
# flu_top.tcl : settings of the top, by stage
# ============================================================================

source $::env(FLOW_DIR)/chip.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_margin_x   10.08
set core_margin_y   11.34
set lane_master     flu_lane
set lane_halo       10
set fifo_master     RM_IHPSG13_2P_256x32_c2_bm_bist
set fifo_halo       40
set fifo_channel    140

# Pin groups: name patterns and the place that holds them
set fragment_pins   {frag_*}
set color_pins      {color_valid color_ready color_tag* color_rgb*}
set west_pins       {clk pclk rst_n presetn apb_*}
set scan_pins       {scan_mode scan_en scan_in* scan_out*}
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# Release 2.1 keeps release 2.0's abstract, so every pin is taken from its
# record, written from release 2.0's routed top by scripts/pin_record.py.
set pin_record      release/2.0/flu_top.pins
set color_pin_layer Metal3
# Color pins stand six Metal3 tracks apart and start clear of the
# corridor's mouth, where the lane 2 buses turn into the band.
set color_pin_pitch 2.52
set color_pin_start 40.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer TopMetal2

# Global routing keeps back part of each layer's capacity. The lane's
# heavy cuts on Metal2 and Metal3 would leave the corridor under the blocked
# corner too few horizontal tracks for the lane 2 buses, so the top keeps
# back less.
set layer_adjustments {
  Metal2    0.30
  Metal3    0.15
  Metal4    0.15
  Metal5    0.10
  TopMetal1 0.10
  TopMetal2 0.10
}
set blocked_layers  {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set lane_cover_layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.44
set vertical_layer     TopMetal1
set vertical_width     2.2
set vertical_pitch     75.6
set vertical_offset    13.6
set horizontal_layer   TopMetal2
set horizontal_width   4.0
set horizontal_pitch   60.0
set horizontal_offset  20.0
set fifo_strap_width   3.0
set fifo_strap_pitch   20.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains {
  {clk  scan_in[16] scan_out[16]}
  {clk  scan_in[17] scan_out[17]}
  {clk  scan_in[18] scan_out[18]}
  {clk  scan_in[19] scan_out[19]}
  {clk  scan_in[20] scan_out[20]}
  {pclk scan_in[21] scan_out[21]}
}
set scan_enable     scan_en
set max_chain       1000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.55

# A clock gate whose enable comes from an input port through at most
# port_gate_cells cells, buffers and inverters aside, stands this far
# inside the port's pin. Reset and test ports reach every gate and are
# passed over. So is frag_valid: the FIFO's input register stands by the
# macros, 1.3 mm from the fragment pins, and a gate at the pins drove its
# flops through 1.6 ns of tree, so that its enable had 1.3 ns from the pin
# and missed by 0.018 ns. Placed by its flops, the gate's clock comes later.
set port_gate_cells     2
set port_gate_distance  20.0
set port_gate_ignored   {rst_n presetn scan_* frag_valid}

# Spare clusters go first to the placed centres of these groups, then
# wherever a flop lies beyond the reach of every cluster. The first group's
# cluster is u_spare_0, which holds the APB clock's spare flops.
set spare_reach     250
set spare_margin    0.95
set spare_groups {
  {register_access {u_apb.*}}
  {dealer          {u_dealer.*}}
  {collector       {u_collector.*}}
  {broadcast       {u_broadcast.*}}
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Depth of the first port buffer from its pin, and the rows stepped through
set port_buffer_depth   20.0
set port_buffer_rows    12

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The core clock runs from its west pin on a trunk of large buffers, one
# about every 400 um, as far as the farthest lane clock pin.
set trunk_buffer        sg13g2_buf_16
set trunk_pitch         400
set cts_max_skew        0.10
set cts_cluster_size    8
set cts_cluster_span    60
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_insertion   5.1

# Lane clock pins are balanced again on the routed wires to within half of
# their 0.1 ns share, by sizing buffers that drive at most four loads, one
# buffer a routed step.
set lane_pin_goal       0.05
set lane_pin_steps      10
set branch_loads        4

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin        0.05
set hold_margin         0.05
set macro_hold_extra    0.05

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# The routed downsizing leaves the cells between a port and its first or
# last register as they are, at the top as in the lane. Its fragment input
# gates take frag_valid, and downsizing around that path took it from
# +0.049 to +0.020 ns, which no size taken back restored.
set recover_port_paths_held 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell        sg13g2_antennanp
