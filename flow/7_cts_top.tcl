# ============================================================================
# 7_cts_top.tcl : top clock trunk, trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 6_dpl
read_constraints
set_level_routing_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# FIFO clock pins
# ----------------------------------------------------------------------------
foreach inst [find_insts $fifo_master] {
  foreach pin {A_CLK B_CLK} {
    set gate [gate_on_clock_path [$inst findITerm $pin]]
    if {$gate ne ""} {
      error "FIFO macro [$inst getName] $pin is clocked through $gate"
    }
  }
}

# Every port that switches gets a buffer of its own, which sign-off asks
# for, and every tied macro input a tie cell.
buffer_ports -inputs -outputs
tie_macro_inputs

# The fragment pins stand 0.46 um apart in a 60 um channel, and their
# buffers, legalized side by side next to the pins, left the router over a
# hundred spacing faults there. Each port buffer is moved inward from its
# pin instead, by a distance that steps through several rows from one pin
# to the next along the edge, so that neighbouring buffers stand in
# different rows.
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($center_x - $x) * [$die dy] > abs($center_y - $y) * [$die dx]} {
    set edge [expr {$x < $center_x ? "west" : "east"}]
    set along $y
  } else {
    set edge [expr {$y < $center_y ? "south" : "north"}]
    set along $x
  }
  lappend port_buffers [list $edge $along $x $y $inst]

  # Setup repair on global routes removed two of these buffers, so the net
  # from each port to its buffer is kept as it is.
  $net setDoNotTouch 1
}
foreach entry [lsort -index 1 -integer $port_buffers] {
  lassign $entry edge along x y inst
  dict incr stagger_index $edge
  set step [dict get $stagger_index $edge]
  set depth [dbu [expr {$port_buffer_depth + ($step % $port_buffer_rows) * 2 * 3.78}]]
  switch $edge {
    west  { set x [expr {$x + $depth}] }
    east  { set x [expr {$x - $depth}] }
    south { set y [expr {$y + $depth}] }
    north { set y [expr {$y - $depth}] }
  }
  $inst setLocation $x $y
}
puts "Ports: [llength $port_buffers] port buffers stepped inward"
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One tree is built from each clock port. The core clock's root and trunk
# are large buffers no more than a trunk pitch apart, which carry it along
# the band and corridor to the far lane. The tree balances each lane's
# clock pin against the lane's mean sink latency, which the flow's copy of
# its timing views gives, so the far lane sets the insertion.
estimate_parasitics -placement
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
clock_tree_synthesis -root_buf $trunk_buffer -buf_list $cts_buffers \
  -distance_between_buffers $trunk_pitch \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra
estimate_parasitics -placement

report_clock_latency -digits 3 -include_internal_latency > $reports/7_cts_latency_tree.txt
report_clock_skew -digits 3 -include_internal_latency >> $reports/7_cts_latency_tree.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_electrical
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# In scan mode rst_n reaches every asynchronous reset pin through the
# synchronizer's bypass, within a bound of its own. The spare flops spread
# that net over the die, and only a repair in that mode sees it.
set ::env(SIGNOFF_MODE) shift
read_constraints
add_macro_hold_margin $macro_hold_extra
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set ::env(SIGNOFF_MODE) func
read_constraints
add_macro_hold_margin $macro_hold_extra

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
