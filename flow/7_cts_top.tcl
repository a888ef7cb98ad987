# ============================================================================
# 7_cts_top.tcl : top clock trunk, trees and timing repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 6_dpl
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db    [ord::get_db]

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

# ----------------------------------------------------------------------------
# Trunk line
# ----------------------------------------------------------------------------
# The corridor runs from the band under the blocked corner, so a line along
# its middle stays inside both on its way east.
set lanes [find_insts $lane_master]
set band_bottom 0
set trunk_end   0
foreach lane $lanes {
  set box [$lane getBBox]
  if {[$lane getOrient] eq "R0"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  set pin_box [[$lane findITerm $clock_port] getBBox]
  set trunk_end [expr {max($trunk_end, ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
}
set die         [$block getDieArea]
set row_height  [[lindex [$block getRows] 0] getSite]
set row_height  [$row_height getHeight]
set corner_y    [expr {floor([$die dy] * (1.0 - $corner_height) / $row_height) * $row_height}]
set trunk_y     [expr {round(($band_bottom + $corner_y) / 2.0 / $row_height) * $row_height}]

set clock_bterm [$block findBTerm $clock_port]
set port_box    [$clock_bterm getBBox]
set trunk_start [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set count [expr {max(1, round(double($trunk_end - $trunk_start) / [dbu $trunk_pitch]))}]
puts [format "Clock: trunk of %d %s at y %.1f um from x %.1f to %.1f um" $count $trunk_buffer \
  [microns $trunk_y] [microns $trunk_start] [microns $trunk_end]]

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------
set clock_net [$clock_bterm getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

set master [$db findMaster $trunk_buffer]
set drive  $clock_net
set taps   {}
for {set index 1} {$index <= $count} {incr index} {
  set x [expr {$trunk_start + $index * ($trunk_end - $trunk_start) / $count - [$master getWidth] / 2}]
  set inst [odb::dbInst_create $block $master clk_trunk_$index]
  $inst setLocation $x $trunk_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $drive
  set drive [odb::dbNet_create $block clk_trunk_$index]
  $drive setSigType CLOCK
  [$inst findITerm X] connect $drive
  lappend taps $inst $drive
}
global_connect

# Each sink moves to the nearest trunk buffer's output.
foreach iterm $sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach {inst net} $taps {
    lassign [$inst getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
}
detailed_placement
foreach {inst net} $taps {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Trees are built on every trunk tap, behind every clock gate and on the
# APB clock. The lanes' clock pins count with the latency inside the lane
# that their timing views give.
set tree_nets {}
foreach {inst net} $taps {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match "*gcp*" [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]

estimate_parasitics -placement
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers \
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
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
set area_setup [cell_area]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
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
