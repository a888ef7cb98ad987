# ============================================================================
# 11_status.tcl : STATUS register by ECO on the routed release top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra
set_level_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Edit netlist
# ----------------------------------------------------------------------------
# The gates come from the synthesized edit module, one instance a cell with
# named pin connections. Anything else in the file stops the script.
set source [open $::env(ECO_EDIT)]
set text [read $source]
close $source
if {[regexp {\n\s*assign\s} $text]} {
  error "the edit netlist holds an assign statement"
}
set edit_cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
    if {[regexp {'} $net]} {
      error "the edit netlist ties $name/$pin to a constant"
    }
    lappend pins $pin $net
  }
  lappend edit_cells [list $name $master $pins]
}
set instance_count [regexp -all {\n\s*sg13g2_\w+\s+\S+\s*\(} $text]
if {$instance_count == 0 || $instance_count != [llength $edit_cells]} {
  error "read [llength $edit_cells] of $instance_count cells of the edit netlist"
}

# Synthesis puts a buffer between an input and an output port that are
# equal, as on the read data bits that STATUS leaves at 0. Such a bit keeps
# its release D input, so its buffer is not added.
set kept_cells {}
set unchanged_bits 0
foreach cell $edit_cells {
  lassign $cell name master pins
  if {[string match sg13g2_buf_* $master] && [llength $pins] == 4} {
    set connections [dict create {*}$pins]
    if {[dict exists $connections A] && [dict exists $connections X]
        && [regexp {^(\w+)_d(\[[0-9]+\])?$} [dict get $connections A] match d_base d_bit]
        && [regexp {^(\w+)_next(\[[0-9]+\])?$} [dict get $connections X] match next_base next_bit]
        && $d_base eq $next_base && $d_bit eq $next_bit} {
      incr unchanged_bits
      continue
    }
  }
  lappend kept_cells $cell
}
set edit_cells $kept_cells
puts "ECO: [llength $edit_cells] cells in the edit netlist, $unchanged_bits register inputs left as they are"

# ----------------------------------------------------------------------------
# Registers of the release netlist
# ----------------------------------------------------------------------------
# A register's instance carries its RTL name, with its brackets escaped,
# and a suffix from synthesis.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*?)\$_[A-Z0-9_]+_$} [$inst getName] match name]} {
    dict set registers [string map {\\ ""} $name] $inst
  }
}

# Edit inputs from register outputs, and the read data register whose D
# inputs the edit takes over
set edit_sources {
  level         u_fifo.level
  skid_count    u_fifo.skid_count
  read_pending  u_fifo.read_pending
  read_valid    u_fifo.read_valid
  credit_used   u_dealer.credit_used
  out_valid     u_collector.out_valid
  color_valid   u_collector.color_valid
  state         u_config.state
  write         u_config.write
  addr          u_config.addr
}
set edit_targets {
  read_data_d  read_data_next  u_config.read_data
  error_d      error_next      u_config.error
}

proc register_iterm {name pin} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the start database"
  }
  set iterm [[dict get $registers $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "register $name has no net on $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Nets of the edit
# ----------------------------------------------------------------------------
# Port bits map to the release nets: sources to register outputs and _d
# ports to the nets now on the D inputs. A _next port becomes a new net
# that takes over that D input, and every other net of the edit is new.
set net_map   {}
set d_inputs  {}
foreach cell $edit_cells {
  foreach {pin net} [lindex $cell 2] {
    if {[dict exists $net_map $net]} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(\[[0-9]+\])?$} $net match base bit]} {
      error "edit net $net has an unexpected name"
    }
    if {[dict exists $edit_sources $base]} {
      dict set net_map $net [[register_iterm [dict get $edit_sources $base]$bit Q] getNet]
      continue
    }
    set mapped 0
    foreach {d_port next_port register} $edit_targets {
      if {$base eq $d_port} {
        dict set net_map $net [[register_iterm $register$bit D] getNet]
        set mapped 1
      } elseif {$base eq $next_port} {
        dict set net_map $net "new"
        dict set d_inputs $net [register_iterm $register$bit D]
        set mapped 1
      }
    }
    if {!$mapped} {
      if {![regexp {^_[0-9]+_$} $net]} {
        error "edit port $net has no release net"
      }
      dict set net_map $net "new"
    }
  }
}
if {[dict size $d_inputs] + $unchanged_bits != 23} {
  error "the edit takes over [dict size $d_inputs] D inputs and leaves $unchanged_bits, not 23 in all"
}

# Release nets that gain pins or lose a D input
set touched_nets {}
dict for {net target} $net_map {
  if {$target ne "new"} {
    lappend touched_nets $target
  }
}
set touched_nets [lsort -unique $touched_nets]

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# A new cell with pins on release nets goes to the mean of those nets'
# pins, so the counts are added beside their registers and the last stage
# of the read select beside the read data register. A cell on new nets
# alone goes to the mean of the cells around it.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A release net counts by its driver: a source net by its register, and the
# net on a D input by the gate that drives it now.
set fixed_points {}
dict for {net target} $net_map {
  set points {}
  if {$target ne "new"} {
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  if {[dict exists $d_inputs $net]} {
    lappend points [inst_center [[dict get $d_inputs $net] getInst]]
  }
  dict set fixed_points $net $points
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

set net_cells {}
foreach cell $edit_cells {
  foreach {pin net} [lindex $cell 2] {
    dict lappend net_cells $net [lindex $cell 0]
  }
}
set places {}
set anchored {}
foreach cell $edit_cells {
  lassign $cell name master pins
  set points {}
  foreach {pin net} $pins {
    lappend points {*}[dict get $fixed_points $net]
  }
  if {[llength $points] > 0} {
    dict set places $name [mean_point $points]
    dict set anchored $name 1
  } else {
    dict set places $name {}
  }
}
set placement_passes 40
for {set pass 0} {$pass < $placement_passes} {incr pass} {
  foreach cell $edit_cells {
    lassign $cell name master pins
    if {[dict exists $anchored $name]} {
      continue
    }
    set points {}
    foreach {pin net} $pins {
      foreach other [dict get $net_cells $net] {
        if {$other ne $name && [dict get $places $other] ne ""} {
          lappend points [dict get $places $other]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set places $name [mean_point $points]
    }
  }
}
dict for {name place} $places {
  if {$place eq ""} {
    error "edit cell $name has no pin to be placed by"
  }
}
set spread [open $reports/11_status_places.txt w]
dict for {name place} $places {
  puts $spread [format "%-8s %10.2f %10.2f" $name [microns [lindex $place 0]] [microns [lindex $place 1]]]
}
close $spread

# ----------------------------------------------------------------------------
# Room for the new cells
# ----------------------------------------------------------------------------
# Only the fillers around the new cells' places are removed, so the rest of
# the fill keeps its names and places.
proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Fillers by bins of 20 um, so that the fill around a place is found fast
set fill_bin [dbu 20.0]
proc index_fillers {} {
  global block fill_bin fill_bins
  set fill_bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lassign [inst_center $inst] x y
      dict lappend fill_bins [list [expr {$x / $fill_bin}] [expr {$y / $fill_bin}]] $inst
    }
  }
}

# The fill within a window around one place is removed, and its area
# returned
proc remove_fill_window {point window_x window_y} {
  global fill_bin fill_bins
  lassign $point place_x place_y
  set window_x [dbu $window_x]
  set window_y [dbu $window_y]
  set area 0.0
  set removed 0
  for {set bin_x [expr {($place_x - $window_x) / $fill_bin}]} {$bin_x <= ($place_x + $window_x) / $fill_bin} {incr bin_x} {
    for {set bin_y [expr {($place_y - $window_y) / $fill_bin}]} {$bin_y <= ($place_y + $window_y) / $fill_bin} {incr bin_y} {
      set key [list $bin_x $bin_y]
      if {![dict exists $fill_bins $key]} {
        continue
      }
      set kept {}
      foreach inst [dict get $fill_bins $key] {
        lassign [inst_center $inst] x y
        if {abs($x - $place_x) <= $window_x && abs($y - $place_y) <= $window_y} {
          set area [expr {$area + [master_area [$inst getMaster]]}]
          odb::dbInst_destroy $inst
          incr removed
        } else {
          lappend kept $inst
        }
      }
      dict set fill_bins $key $kept
    }
  }
  return [list $removed $area]
}

# Around each place the window grows until the fill removed there leaves
# room for three times the cell, so that legalizing moves it little. A
# place over a macro or a halo finds the nearest rows this way.
proc free_room {points areas} {
  global eco_fill_window
  index_fillers
  set removed 0
  set freed 0.0
  foreach point $points area $areas {
    lassign $eco_fill_window window_x window_y
    set room 0.0
    while {$room < 3.0 * $area} {
      lassign [remove_fill_window $point $window_x $window_y] count count_area
      incr removed $count
      set room [expr {$room + $count_area}]
      set window_x [expr {$window_x * 1.5}]
      set window_y [expr {$window_y * 1.5}]
      if {$window_x > 400.0} {
        error "no room for a new cell within 400 um of [microns [lindex $point 0]] [microns [lindex $point 1]]"
      }
    }
    set freed [expr {$freed + $room}]
  }
  puts [format "ECO: %d fillers removed around %d places, %.1f um2 freed" $removed [llength $points] $freed]
  return $removed
}

set eco_fill_window {6.0 6.0}
set edit_points {}
set edit_areas {}
foreach cell $edit_cells {
  lappend edit_points [dict get $places [lindex $cell 0]]
  lappend edit_areas [master_area [$db findMaster [lindex $cell 1]]]
}
set removed_fillers [free_room $edit_points $edit_areas]

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
global_route -start_incremental

set prefix eco_status
dict for {net target} $net_map {
  if {$target eq "new"} {
    dict set net_map $net [odb::dbNet_create $block ${prefix}_[string trim $net _]]
  }
}
set new_insts {}
foreach cell $edit_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master ${prefix}_[string trim $name _]]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect [dict get $net_map $net]
  }
  lassign [dict get $places $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}
dict for {net iterm} $d_inputs {
  $iterm disconnect
  $iterm connect [dict get $net_map $net]
}
puts "ECO: [llength $new_insts] cells added, [dict size $d_inputs] register inputs taken over"

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Every release cell is locked while the new cells are legalized, so only
# new cells move.
proc place_new_cells {} {
  global block new_names
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set held $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] $inst
}
place_new_cells

# ----------------------------------------------------------------------------
# Repair of the edit
# ----------------------------------------------------------------------------
# Repair sees every release cell and every release net that the edit does
# not touch as untouchable, so it can size the new cells and buffer the
# nets that gained loads, and nothing else.
proc protected_repair {touched_nets setup_margin} {
  global block new_names
  set open_nets {}
  foreach net $touched_nets {
    dict set open_nets [$net getName] 1
  }
  dict for {name inst} $new_names {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }

  repair_design
  repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin $setup_margin -sequence {size buffer}
  repair_timing -hold -skip_pin_swap -skip_cell_moves -hold_margin 0.0

  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

proc collect_new_cells {before} {
  global block new_names
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set new_names [$inst getName] $inst
    }
  }
}

proc inst_names {} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# The wires of every net on a new cell, and of every release net whose
# pins changed, are routed again.
set rerouted {}
proc reroute {touched_nets} {
  global block new_names rerouted reports min_routing_layer max_routing_layer fill_cells
  set nets {}
  foreach net $touched_nets {
    dict set nets [$net getName] $net
  }
  dict for {name inst} $new_names {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  puts "ECO: [dict size $nets] nets routed again in this round, [dict size $rerouted] in all"

  global_route -end_incremental
  detailed_route -output_drc $reports/11_status_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  filler_placement $fill_cells
  global_connect
}

estimate_parasitics -placement
set before [inst_names]
protected_repair $touched_nets 0.03
collect_new_cells $before
place_new_cells
reroute $touched_nets

# ----------------------------------------------------------------------------
# Further rounds
# ----------------------------------------------------------------------------
# Each round is judged on freshly extracted wires, at most two more times.
# The edit's paths must leave as much setup slack as sign-off took off the
# flow's figure in release 1.0 (0.023 ns), with room to spare, so repair
# on extracted wires aims further than that.
set eco_setup_goal 0.08
set eco_routed_margin 0.15
for {set round 1} {$round <= 2} {incr round} {
  extract_corners $results/11_status.spef {slow fast}
  report_stage 11_status_round$round
  set worst_setup [sta::worst_slack -max]
  set worst_hold  [sta::worst_slack -min]
  puts [format "ECO: round %d starts at setup %.3f ns, hold %.3f ns" $round $worst_setup $worst_hold]
  if {$worst_setup >= $eco_setup_goal && $worst_hold >= 0.0} {
    break
  }
  set points {}
  set areas {}
  dict for {name inst} $new_names {
    lappend points [inst_center $inst]
    lappend areas [expr {[master_area [$inst getMaster]] / 3.0}]
  }
  incr removed_fillers [free_room $points $areas]
  global_route -start_incremental
  set before [inst_names]
  protected_repair $touched_nets $eco_routed_margin
  collect_new_cells $before
  place_new_cells
  reroute $touched_nets
}
check_placement

# ----------------------------------------------------------------------------
# Record of the edit
# ----------------------------------------------------------------------------
set record [open $reports/11_status_edit.txt w]
puts $record [format "edit_cells       %d" [llength $edit_cells]]
puts $record [format "cells_added      %d" [dict size $new_names]]
puts $record [format "fillers_removed  %d" $removed_fillers]
puts $record [format "nets_rerouted    %d" [dict size $rerouted]]
dict for {name inst} $new_names {
  lassign [inst_center $inst] x y
  puts $record [format "cell %-28s %-18s %10.2f %10.2f" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $record

save_stage 11_status
