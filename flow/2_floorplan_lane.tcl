# ============================================================================
# 2_floorplan_lane.tcl : lane outline, tables and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $results/1_synth.v
link_design flu_lane
read_constraints

set block [ord::get_db_block]

# Spare clusters stay whole from here to the end of routing
mark_spares 1

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is sized from the cells of the 6.66 ns synthesis, so that the
# cells and tables fill 52% of the core at the first placement, with the
# aspect that the top's 3:2 die gives. The figure below shows how far the
# cells have moved from that size.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.48
set row_height 3.78
lassign $lane_die die_width die_height
set core_width  [expr {$die_width - 2.0 * $core_margin_x}]
set core_height [expr {$die_height - 2.0 * $core_margin_y}]
set sized [expr {($cell_area * (1.0 + $growth) + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: cells %.0f um2, tables %.0f um2, die %.2f x %.2f um" \
  $cell_area $macro_area $die_width $die_height]
puts [format "Outline: %.1f%% of the core with %.0f%% growth, sized for %.0f%%" \
  [expr {100.0 * $sized}] [expr {100.0 * $growth}] [expr {100.0 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Every table is flipped (MX) so that its pins, all on the bottom edge of the
# macro, face north toward the logic. The reflection table fills the first
# row. D0 and FR stand at the two ends of the second row, which leaves a
# gap above the middle of the first row's pins, and D1 stands above D0, so
# that the pins under a table reach the logic through the gap or the free
# east half. Between two rows of tables a band of cell rows lies beyond both
# halos, so that the read data of a table whose pins face another table's
# back meets its first cell close to the pins.
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$die_width - $core_margin_x}]
set row_pitch_tables [expr {2.0 * $macro_halo + $table_channel}]

set table_rr [lindex [find_insts $table_64] 0]
lassign [find_insts $table_32] table_d0 table_d1 table_fr
if {$table_rr eq "" || $table_fr eq ""} {
  error "the lane must hold one $table_64 and three $table_32"
}
set table_height [microns [[$table_rr getMaster] getHeight]]
set table_width  [microns [[$table_fr getMaster] getWidth]]

proc snap_row {y} {
  global core_lly row_height
  expr {$core_lly + ceil(($y - $core_lly) / $row_height) * $row_height}
}
proc snap_site {x} {
  global core_llx site_width
  expr {$core_llx + floor(($x - $core_llx) / $site_width) * $site_width}
}

set row1_y $core_lly
set row2_y [snap_row [expr {$row1_y + $table_height + $row_pitch_tables}]]
set row3_y [snap_row [expr {$row2_y + $table_height + $row_pitch_tables}]]

set east_x [snap_site [expr {$core_urx - $table_width}]]
place_macro -macro_name [$table_rr getName] -location [list $core_llx $row1_y] -orientation MX -exact
place_macro -macro_name [$table_d0 getName] -location [list $core_llx $row2_y] -orientation MX -exact
place_macro -macro_name [$table_fr getName] -location [list $east_x    $row2_y] -orientation MX -exact
place_macro -macro_name [$table_d1 getName] -location [list $core_llx $row3_y] -orientation MX -exact

foreach inst [find_insts RM_IHPSG13_*] {
  $inst setPlacementStatus FIRM
}

# Rows stop a halo short of every table, so no cell lands beside its pins.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A later base layer of the same abstract takes every pin from the record of
# the release whose abstract it keeps, since the pin placer's choice follows
# the netlist.
if {[info exists pin_record]} {
  place_recorded_pins $pin_record
} else {
  place_pin -pin_name $clock_pin -layer Metal4 \
    -location [list [snap_site [expr {$die_width / 2.0}]] $die_height] -force_to_die_boundary

  foreach group $pin_groups {
    set start [expr {[lindex $group end-1] * $die_width}]
    set end   [expr {[lindex $group end] * $die_width}]
    set names {}
    foreach pattern [lrange $group 0 end-2] {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region top:$start-$end
  }
  place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
}

save_stage 2_floorplan
