# ============================================================================
# 9_eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 9_drt
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# One round of repair
# ----------------------------------------------------------------------------
# Cells are sized and added, and the wires of every net that touches a
# changed or moved cell are routed again. Repair weighs a small miss against
# area and can leave it, so the slowest stage of every failing path is
# sized up by hand first.
proc upsize_slowest_stages {} {
  global block
  with_output_to_variable paths {report_checks -path_delay max -group_path_count 100 \
    -endpoint_path_count 1 -slack_max 0.0}
  set upsized {}
  foreach path [regexp -all -inline {Startpoint:.*?slack \(VIOLATED\)} $paths] {
    set slowest ""
    set slowest_delay 0.0
    foreach {line delay name master} [regexp -all -line -inline \
        {([0-9.]+)\s+[0-9.]+ [v^] (\S+)/\S+ \((\S+)\)$} $path] {
      if {$delay > $slowest_delay && ![string match "*df*" $master]} {
        set slowest $name
        set slowest_delay $delay
      }
    }
    if {$slowest eq "" || $slowest in $upsized} {
      continue
    }
    set inst [$block findInst $slowest]
    if {[regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] match family size]} {
      foreach larger {2 4 8 16} {
        set master [[ord::get_db] findMaster $family$larger]
        if {$larger > $size && $master ne "NULL"} {
          replace_cell $slowest [$master getName]
          lappend upsized $slowest
          break
        }
      }
    }
  }
  puts "ECO: sized up [llength $upsized] cells: $upsized"
}

proc eco_round {round} {
  global block reports min_routing_layer max_routing_layer fill_cells macro_hold_extra
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  upsize_slowest_stages
  repair_timing -setup -skip_pin_swap -setup_margin 0.03 -sequence {size buffer}
  repair_timing -hold -skip_pin_swap -hold_margin 0.0
  repair_shift_hold 0.0 $macro_hold_extra
  detailed_placement

  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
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
  }
  puts "ECO: round $round, $changed cells changed or added, [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $reports/9_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  filler_placement $fill_cells
  global_connect
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round is judged on freshly extracted wires, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  extract_corners $results/9_eco.spef {slow fast}
  report_stage 9_eco_round$round
  set worst_setup [sta::worst_slack -max]
  set worst_hold  [sta::worst_slack -min]
  set shift_hold  [tcl::mathfunc::min {*}[dict values [shift_hold_slack $macro_hold_extra]]]
  puts [format "ECO: round %d starts at setup %.3f ns, hold %.3f ns, shift hold %.3f ns" \
    $round $worst_setup $worst_hold $shift_hold]
  if {$worst_setup >= 0.0 && $worst_hold >= 0.0 && $shift_hold >= 0.0} {
    break
  }
  eco_round $round
}
check_placement

save_stage 9_eco
