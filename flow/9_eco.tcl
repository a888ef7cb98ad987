# ============================================================================
# 9_eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 9_drt
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra
set_level_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# One round of repair
# ----------------------------------------------------------------------------
# Repair weighs a small miss against area and can leave it, so the slowest
# stage of every failing path is sized up by hand first.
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

proc repair_edits {} {
  global macro_hold_extra routed_setup_margin
  repair_electrical
  upsize_slowest_stages
  repair_timing -setup -skip_pin_swap -setup_margin $routed_setup_margin -sequence {size buffer}
  repair_timing -hold -skip_pin_swap -hold_margin 0.0
  repair_shift_hold 0.0 $macro_hold_extra
}

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------
# The routed branches to the lanes run longer than their placement estimate
# where the band and corridor are crowded, so the far lanes' clock pins come
# late. The clock buffers on a lane pin's way from the root that drive few
# loads are sized, one step at a time on extracted wires: up on the latest
# lane's way, or down on the earliest lane's, whichever brings the top's
# sinks and the lanes' mean sink closer. Sizing adds no cell and leaves
# every wire in place. With both corners loaded
# the early arrival is the fast corner's, so the late arrivals of the slow
# corner are compared.
proc lane_pin_arrivals {} {
  set arrivals {}
  foreach inst [find_insts $::lane_master] {
    dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
  return $arrivals
}

proc top_sink_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::lane_master} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Clock buffers from a lane pin back to the root whose output drives at
# most branch_loads loads
proc lane_pin_branch {lane} {
  global block branch_loads
  set branch {}
  set iterm [[$block findInst $lane] findITerm clk]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      error "[$inst getName] on the clock way to $lane is no buffer"
    }
    if {[llength [$net getITerms]] - 1 <= $branch_loads} {
      lappend branch $inst
    }
    set iterm [$inst findITerm A]
  }
  return $branch
}

# No clock buffer goes below the 4, which keeps the clock's slew limit.
proc resize_step {inst direction} {
  set sizes {4 8 16}
  regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] match family size
  set index [expr {[lsearch $sizes $size] + $direction}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return $family[lindex $sizes $index]
}

# One step: the arrivals are read on the wires as extracted, and one buffer
# is sized.
proc balance_step {} {
  global lane_mean_latency
  set arrivals [lane_pin_arrivals]
  set latest   [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
  set earliest [lindex [lsort -real -stride 2 -index 1 -increasing $arrivals] 0]
  set offset [expr {[top_sink_mean] - ([tcl::mathop::+ {*}[dict values $arrivals]] / 4.0 + $lane_mean_latency)}]

  # A top later than the lanes gains from slower early lanes, else from
  # faster late ones.
  set moves [expr {$offset > 0.0 ? {{earliest -1} {latest 1}} : {{latest 1} {earliest -1}}}]
  foreach move $moves {
    lassign $move which direction
    set lane [set $which]
    set best ""
    set best_delay [expr {$direction > 0 ? -1.0 : 1e9}]
    foreach inst [lane_pin_branch $lane] {
      if {[resize_step $inst $direction] eq ""} {
        continue
      }
      set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] \
                       - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      if {($direction > 0 && $delay > $best_delay) || ($direction < 0 && $delay < $best_delay)} {
        set best $inst
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      set master [resize_step $best $direction]
      puts [format "Clock: %s on the way to %s from %s to %s" [$best getName] $lane \
        [[$best getMaster] getName] $master]
      replace_cell [$best getName] $master
      return
    }
  }
  error "no clock buffer left to size on the way to $latest or $earliest"
}

proc report_lane_pins {label} {
  global lane_mean_latency
  set arrivals [lane_pin_arrivals]
  set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
  set offset [expr {[top_sink_mean] - ([tcl::mathop::+ {*}[dict values $arrivals]] / 4.0 + $lane_mean_latency)}]
  puts [format "Clock: %s, lane pins %.3f ns apart, top sinks %.3f ns after the lanes' mean" $label $spread $offset]
  return $spread
}

# Each step is one round of the ECO, so that every step is judged on
# wires routed and extracted again.
if {[info exists lane_pin_goal]} {
  set record [file rootname [lindex $::env(BLOCK_LIBS) 0]].latency
  set source [open $record]
  set lane_mean_latency [dict get [read $source] late]
  close $source
  for {set step 0} {$step <= $lane_pin_steps} {incr step} {
    extract_corners $results/9_eco.spef {slow fast}
    if {[report_lane_pins "step $step"] <= $lane_pin_goal} {
      break
    }
    if {$step == $lane_pin_steps} {
      puts "Clock: lane pins still apart after $lane_pin_steps steps"
      break
    }
    eco_round 9_eco clock$step balance_step
  }
}

# ----------------------------------------------------------------------------
# Transition limit on the extracted wires
# ----------------------------------------------------------------------------
# The routed wires can be slower than the estimate by more than the repair's
# margin, most on the scan enable's long nets, so the edges are judged once
# more on extracted wires, with the test controls released as sign-off's
# shift mode has them, and repaired in a round of their own.
extract_corners $results/9_eco.spef {slow fast}
set violations [llength [electrical_violators -max_slew]]
puts "ECO: $violations pins over the transition limit on extracted wires"
if {$violations > 0} {
  eco_round 9_eco slew repair_electrical
  extract_corners $results/9_eco.spef {slow fast}
  puts "ECO: [llength [electrical_violators -max_slew]] pins over the transition limit after the round"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round is judged on freshly extracted wires, at most three times, and
# rounds go on while setup is short of the routed margin, which the power
# recovery stage then spends.
set routed_setup_margin 0.06
for {set round 1} {$round <= 3} {incr round} {
  extract_corners $results/9_eco.spef {slow fast}
  report_stage 9_eco_round$round
  set worst_setup [sta::worst_slack -max]
  set worst_hold  [sta::worst_slack -min]
  set shift_hold  [tcl::mathfunc::min {*}[dict values [shift_hold_slack $macro_hold_extra]]]
  puts [format "ECO: round %d starts at setup %.3f ns, hold %.3f ns, shift hold %.3f ns" \
    $round $worst_setup $worst_hold $shift_hold]
  if {$worst_setup >= $routed_setup_margin && $worst_hold >= 0.0 && $shift_hold >= 0.0} {
    break
  }
  eco_round 9_eco $round repair_edits
}
check_placement

if {[info exists lane_pin_goal]} {
  extract_corners $results/9_eco.spef {slow fast}
  report_lane_pins "after repair"
}

save_stage 9_eco
