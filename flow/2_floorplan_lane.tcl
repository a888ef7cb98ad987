# ============================================================================
# 2_floorplan_lane.tcl : lane outline, tables and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $results/1_synth.v
link_design flu_lane
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------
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
set core_area [expr {($cell_area * (1.0 + $growth) + $macro_area) / $utilization}]

# The top's die ties the lane's height to its width. From
# 2 H + band + 2 margins = 2/3 (3 W + 2 channels + 2 margins),
# the height is the width less a fixed amount.
set height_less [expr {($band_height + 2.0 * $die_margin
                        - $die_aspect * (2.0 * $lane_channel + 2.0 * $die_margin)) / 2.0}]
set a [expr {2.0 * $core_margin_x}]
set b [expr {$height_less + 2.0 * $core_margin_y}]
set width [expr {(($a + $b) + sqrt(($a + $b) ** 2 - 4.0 * ($a * $b - $core_area))) / 2.0}]

set site_width 0.48
set row_height 3.78
set core_width  [expr {ceil(($width - $a) / $site_width) * $site_width}]
set core_height [expr {ceil(($width - $b) / $row_height) * $row_height}]
set die_width   [expr {$core_width + $a}]
set die_height  [expr {$core_height + 2.0 * $core_margin_y}]

puts [format "Outline: cells %.0f um2, tables %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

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

save_stage 2_floorplan
