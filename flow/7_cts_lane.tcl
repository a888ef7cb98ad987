# ============================================================================
# 7_cts_lane.tcl : lane clock tree and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 6_dpl
read_constraints
set_level_routing_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Table clock pins
# ----------------------------------------------------------------------------
# A table behind the light datapath's gate would miss the table writes,
# which arrive while that gate may be closed.
set tables [find_insts RM_IHPSG13_*]
foreach inst $tables {
  set gate [gate_on_clock_path [$inst findITerm A_CLK]]
  if {$gate ne ""} {
    error "table [$inst getName] is clocked through $gate"
  }
}
puts "Clock: [llength $tables] table clock pins reach $clock_pin ungated"

# Every port that switches gets a buffer of its own, which sign-off asks
# for, and every tied macro input a tie cell.
buffer_ports -inputs -outputs

# Placement repair leaves several buffers on rst_n, which feeds every clock
# gate's enable, and setup repair then hangs logic straight on the port.
# Each input's net gets one buffer and is held from here on.
set port_nets 0
foreach port [all_inputs] {
  set net [$block findNet [get_name $port]]
  if {[get_name $port] eq $clock_pin || $net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name port_buffer
  }
  $net setDoNotTouch 1
  incr port_nets
}
puts "Ports: $port_nets input nets held behind one buffer"
tie_macro_inputs
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra
estimate_parasitics -placement

report_clock_latency -digits 3 > $reports/7_cts_latency_tree.txt
report_clock_skew -digits 3 >> $reports/7_cts_latency_tree.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_electrical
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
set area_setup [cell_area]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
repair_shift_hold $hold_margin $macro_hold_extra
detailed_placement
check_placement
set area_hold [cell_area]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 7_cts
report_clock_sinks $reports/7_cts_clock.txt [macro_clock_pins] $cts_max_insertion
set metrics [open $reports/7_cts_metrics.txt a]
puts $metrics [format "hold_cell_um2  %.0f" [expr {$area_hold - $area_setup}]]
puts $metrics [format "hold_share     %.4f" [expr {($area_hold - $area_setup) / $area_hold}]]
close $metrics

save_stage 7_cts
