# ============================================================================
# 2_floorplan_top.tcl : die, lanes, FIFO, blocked corner and pins
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_views
read_verilog $results/1_synth.v
link_design flu_top
read_constraints

set block [ord::get_db_block]

# Spare clusters stay whole from here to the end of routing
mark_spares 1
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Die from the lane's outline
# ----------------------------------------------------------------------------
set lanes [find_insts $lane_master]
if {[llength $lanes] != 4} {
  error "the top must hold four $lane_master, found [llength $lanes]"
}
set lane_width  [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]

set site_width 0.48
set row_height 3.78
set die_width  [expr {3.0 * $lane_width + 2.0 * $lane_channel + 2.0 * $die_margin}]
set die_width  [expr {ceil($die_width / $site_width) * $site_width}]
# The lane's outline is rounded to whole rows and sites, so the height is
# raised where needed to keep the full band.
set die_height [expr {max($die_width * $die_aspect, 2.0 * $lane_height + $band_height + 2.0 * $die_margin)}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

set band_bottom [expr {$die_margin + $lane_height}]
set band_top    [expr {$die_height - $die_margin - $lane_height}]
if {$band_top - $band_bottom < $band_height} {
  error [format "band of %.1f um is under %.1f um" [expr {$band_top - $band_bottom}] $band_height]
}
set corner_x [expr {floor($die_width * (1.0 - $corner_width) / $site_width) * $site_width}]
set corner_y [expr {floor($die_height * (1.0 - $corner_height) / $row_height) * $row_height}]

puts [format "Die: %.2f x %.2f um, band y %.2f to %.2f, blocked corner from x %.2f y %.2f" \
  $die_width $die_height $band_bottom $band_top $corner_x $corner_y]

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
# Lanes
# ----------------------------------------------------------------------------
# The south row faces the band with its pin edge, and u_lane3 is mirrored so
# that its pin edge faces the band from above.
set pitch [expr {$lane_width + $lane_channel}]
foreach inst [lrange $lanes 0 2] column {0 1 2} {
  place_macro -macro_name [$inst getName] -exact -orientation R0 \
    -location [list [expr {$die_margin + $column * $pitch}] $die_margin]
}
place_macro -macro_name [[lindex $lanes 3] getName] -exact -orientation MX \
  -location [list $die_margin $band_top]

# ----------------------------------------------------------------------------
# FIFO
# ----------------------------------------------------------------------------
# The four FIFO macros stand in a column against the blocked corner, north
# of the band, in two back-to-back pairs. The first faces its pins (bottom
# edge) south to the dealer in the band, the middle two face a channel of
# logic between the pairs, and the last faces north. So every read port has
# its registers beside its pins.
set fifos [find_insts $fifo_master]
set fifo_width  [microns [[[lindex $fifos 0] getMaster] getWidth]]
set fifo_height [microns [[[lindex $fifos 0] getMaster] getHeight]]
set fifo_x [expr {floor(($corner_x - $core_margin_x - $fifo_width) / $site_width) * $site_width}]
set fifo_y [expr {ceil(($band_top + $fifo_halo) / $row_height) * $row_height}]
foreach inst $fifos orientation {R0 MX R0 MX} {
  place_macro -macro_name [$inst getName] -exact -orientation $orientation \
    -location [list $fifo_x $fifo_y]
  set fifo_y [expr {ceil(($fifo_y + $fifo_height) / $row_height) * $row_height}]
  if {$orientation eq "MX"} {
    set fifo_y [expr {ceil(($fifo_y + $fifo_channel) / $row_height) * $row_height}]
  }
}
if {$fifo_y - $fifo_channel + $fifo_halo > $die_height - $core_margin_y} {
  error "the FIFO column does not fit north of the band"
}

foreach inst [concat $lanes $fifos] {
  $inst setPlacementStatus FIRM
}

# Rows keep the lanes' halo from every macro, and the FIFO macros get their
# wider halo as placement blockages.
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
foreach inst $fifos {
  set box  [$inst getBBox]
  set halo [dbu $fifo_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Blocked corner
# ----------------------------------------------------------------------------
# Rows stop at the corner, so that no rail enters it. The row just below
# the corner stops there too, because its top rail would lie half over the
# corner's edge, where the corner's blockages cut its vias to the straps.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [dbu $corner_y] || [$box xMax] <= [dbu $corner_x]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {([dbu $corner_x] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# The color pins end at the corner's west edge on their layer. There the
# corner's obstruction starts one track further east, because the router
# counts a wire's end on the pin's edge as a short to an obstruction that
# abuts it.
set corner_box [list [dbu $corner_x] [dbu $corner_y] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$corner_box
foreach name $blocked_layers {
  set box $corner_box
  if {$name eq $color_pin_layer} {
    lset box 0 [expr {[dbu $corner_x] + [[$tech findLayer $name] getPitch]}]
  }
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Color pins stand on the west edge of the blocked corner, which lies inside
# the die, so they are drawn here and held fixed.
set layer [$tech findLayer $color_pin_layer]
set pin_length [dbu 1.0]
set pin_width  [expr {[$layer getWidth]}]
set y [expr {$corner_y + $color_pin_start}]
foreach name [port_names $color_pins] {
  set bterm [$block findBTerm $name]
  set center [expr {[dbu [expr {round($y / 0.42) * 0.42}]]}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {[dbu $corner_x] - $pin_length}] \
    [expr {$center - $pin_width / 2}] [dbu $corner_x] [expr {$center + $pin_width / 2}]
  $pin setPlacementStatus FIRM
  set y [expr {$y + $color_pin_pitch}]
}

# A later base layer of the same abstract takes every pin from the record of
# the release whose abstract it keeps.
if {[info exists pin_record]} {
  place_recorded_pins $pin_record
} else {
  set channel_start [expr {$die_margin + $lane_width}]
  set channel_end   [expr {$channel_start + $lane_channel}]
  set_io_pin_constraint -pin_names [port_names $fragment_pins] -region bottom:$channel_start-$channel_end
  set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names [port_names $scan_pins] \
    -region top:[expr {$die_margin + $lane_width + $lane_channel}]-$corner_x
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance 1 -min_distance_in_tracks
}

save_stage 2_floorplan
