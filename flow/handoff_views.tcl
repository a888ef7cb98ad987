# ============================================================================
# handoff_views.tcl : timing model and abstract of the routed top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner a session, as for the lane's views. The lane's view of the
# same corner stands in BLOCK_LIBS.
set view_corner  $::env(VIEW_CORNER)
set cell_liberty $platform/lib/sg13g2_stdcell_$view_corner.lib
set sram_corner  [string map {m40C m55C} $view_corner]

read_liberty_only
read_db $::env(ROUTED_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The set_driving_cell lines are dropped, as for the lane's views, because
# the model would count the driver into every port arc and hide hold at the
# chip level.
set source [open $::env(SDC_FILE)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set filtered $reports/views_$view_corner.sdc
set sink [open $filtered w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without loads, such as an unused macro output, has no extracted
# wire. Any partly annotated driver means that the file is not this layout's.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
  error "parasitic annotation report not understood"
}
if {$partial > 0} {
  error "$partial drivers are partly annotated by $::env(VIEW_SPEF)"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name flu_top_$view_corner $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The abstract blocks every routing layer over the whole die, so the
# texture unit's corner stands as an obstruction on each of them. The color
# pins end on the corner's west edge and face into it, so a strip along that
# edge is opened on their layer and the one below, where the chip router
# can reach them from the corner side.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Blocked corner
set die [$block getDieArea]
set corners {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend corners [list [$box xMin] [$box yMin]]
  }
}
if {[llength $corners] != 1} {
  error "[llength $corners] placement blockages reach the die's north-east corner, expected 1"
}
lassign [lindex $corners 0] corner_x corner_y

# Color pin span
set span_bottom [$die yMax]
set span_top    [$die yMin]
set color_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set color 0
  foreach pattern $color_pins {
    if {[string match $pattern $name]} {
      set color 1
    }
  }
  if {!$color} {
    continue
  }
  incr color_count
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $color_pin_layer || [$box xMax] != $corner_x} {
        error "color pin $name does not end on the corner's west edge on $color_pin_layer"
      }
      set span_bottom [expr {min($span_bottom, [$box yMin])}]
      set span_top    [expr {max($span_top, [$box yMax])}]
    }
  }
}
if {$color_count == 0} {
  error "no color pin matches $color_pins"
}

# Pin-access strip
set access_width  20.0
set access_margin 10.0
set strip_left   $corner_x
set strip_right  [expr {$corner_x + round($access_width * $dbu)}]
set strip_bottom [expr {$span_bottom - round($access_margin * $dbu)}]
set strip_top    [expr {$span_top + round($access_margin * $dbu)}]
if {$strip_bottom < $corner_y || $strip_top > [$die yMax]} {
  error "the pin-access strip leaves the blocked corner"
}
set pin_level    [[$tech findLayer $color_pin_layer] getRoutingLevel]
set strip_layers [list [[$tech findRoutingLayer [expr {$pin_level - 1}]] getName] $color_pin_layer]
puts [format "Pin-access strip x %.2f to %.2f, y %.2f to %.2f um on %s, %d color pins" \
  [expr {$strip_left / double($dbu)}] [expr {$strip_right / double($dbu)}] \
  [expr {$strip_bottom / double($dbu)}] [expr {$strip_top / double($dbu)}] $strip_layers $color_count]

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  # The abstract writer takes no cut-out, so the strip is cut from the
  # obstructions of the written file.
  set source [open $::env(VIEW_LEF)]
  set lines [split [read $source] "\n"]
  close $source
  set section {}
  set layer {}
  set cut_layers {}
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section {}
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line match name]} {
      set layer $name
    } elseif {$section eq "obs" && $layer in $strip_layers && [regexp {^\s*RECT\M} $line]} {
      if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line match indent left bottom right top]} {
        error "obstruction not understood in $::env(VIEW_LEF): $line"
      }
      lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] left bottom right top
      if {$right <= $strip_left || $left >= $strip_right || $top <= $strip_bottom || $bottom >= $strip_top} {
        set pieces [list [list $left $bottom $right $top]]
      } else {
        set inner_left  [expr {max($left, $strip_left)}]
        set inner_right [expr {min($right, $strip_right)}]
        set pieces {}
        if {$left < $strip_left} {
          lappend pieces [list $left $bottom $strip_left $top]
        }
        if {$right > $strip_right} {
          lappend pieces [list $strip_right $bottom $right $top]
        }
        if {$bottom < $strip_bottom} {
          lappend pieces [list $inner_left $bottom $inner_right $strip_bottom]
        }
        if {$top > $strip_top} {
          lappend pieces [list $inner_left $strip_top $inner_right $top]
        }
        lappend cut_layers $layer
      }
      foreach piece $pieces {
        set microns [lmap value $piece {regsub {\.?0+$} [format %.3f [expr {$value / double($dbu)}]] ""}]
        lappend written "${indent}RECT  [join $microns] ;"
      }
      continue
    }
    lappend written $line
  }
  foreach name $strip_layers {
    if {$name ni $cut_layers} {
      error "the abstract has no obstruction over the pin-access strip on $name"
    }
  }
  set sink [open $::env(VIEW_LEF) w]
  puts -nonewline $sink [join $written "\n"]
  close $sink
}
