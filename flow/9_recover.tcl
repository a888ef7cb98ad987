# ============================================================================
# 9_recover.tcl : downsizing for power on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 9_eco {slow fast typ}
set ::clock_tree_built 1
read_constraints
add_macro_hold_margin $macro_hold_extra
set_level_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set started [clock seconds]

# ----------------------------------------------------------------------------
# Cells held as they are
# ----------------------------------------------------------------------------
# Clock cells keep their sizes, because sign-off holds clock-pin slew at the
# typical corner far inside the data limit, and clock power is saved only by
# stopped branches. Registers keep theirs too, because a new size moves the
# clock pin and its net would be routed again. Cells on port nets keep
# theirs, because the lane's timing view and the top's port budgets rest on
# their drive. Synchronizers, ties and every cell or net held untouchable
# stay as well.
set tie_nets {}
foreach inst [find_insts sg13g2_tie*] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] 1
    }
  }
}

proc is_held {inst} {
  global tie_nets clock_gate_master
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock]
      || [$master getName] eq $clock_gate_master || [string match {*_sync.*} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [dict exists $tie_nets [$net getName]]} {
      return 1
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The timer's clock network is read apart from the nets' marks, so that the
# check at the end does not rest on the same test as the choice.
proc clock_network_cells {} {
  set cells {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $cells]
}

proc placement_of {names} {
  global block
  set places {}
  foreach name $names {
    set inst [$block findInst $name]
    dict set places $name [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Where the level's settings ask, cells on a path between a port and its
# first or last register keep their sizes too. The lane's own constraints
# leave such paths slack, but its timing view carries them to the top, where
# a scan input into u_lane2 lost 0.7 ns to downsized repeaters and missed
# setup.
proc port_path_cells {} {
  global block
  set found {}
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend front [list $net [$bterm getIoType]]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net direction
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $found [$inst getName]]} {
          continue
        }
        if {($direction eq "INPUT" && [$iterm isInputSignal])
            || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
          dict set found [$inst getName] 1
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} {
              continue
            }
            if {($direction eq "INPUT" && [$other isOutputSignal])
                || ($direction eq "OUTPUT" && [$other isInputSignal])} {
              lappend next [list $other_net $direction]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

set port_cells {}
if {![info exists recover_port_paths_held] || $recover_port_paths_held} {
  set port_cells [port_path_cells]
}
set port_cells_sorted [lsort $port_cells]
puts "Recovery: [llength $port_cells] cells on port paths held"

set held $port_cells
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [lsearch -exact -sorted $port_cells_sorted [$inst getName]] >= 0} {
    continue
  }
  if {[is_held $inst]} {
    lappend held [$inst getName]
  } else {
    dict set candidates [$inst getName] $inst
  }
}
set clock_cells [clock_network_cells]
set held_places [placement_of [lsort -unique [concat $held $clock_cells]]]
puts "Recovery: [dict size $held_places] cells held, [llength $clock_cells] of them on clock nets"

set original {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set original [$inst getName] [[$inst getMaster] getName]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Repair sees hold with the macros' extra margin, and the final reports see
# it as the constraints give it, so both are kept. Power is the vectorless
# estimate at the typical corner, which ranks the edits and is no sign-off
# figure.
proc worst_hold {} {
  expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}
}

proc stage_figures {label} {
  global reports macro_hold_extra
  set figures [dict create]
  read_mode func 0.0
  dict set figures final_hold_ns [worst_hold]
  read_mode shift 0.0
  dict set figures shift_final_hold_ns [worst_hold]
  dict set figures shift_setup_ns [sta::worst_slack -max -scene slow]
  read_mode shift $macro_hold_extra
  dict set figures shift_hold_ns [worst_hold]
  read_mode func $macro_hold_extra
  dict set figures setup_ns     [sta::worst_slack -max -scene slow]
  dict set figures hold_slow_ns [sta::worst_slack -min -scene slow]
  dict set figures hold_fast_ns [sta::worst_slack -min -scene fast]

  dict set figures slew_pins        [llength [electrical_violators -max_slew]]
  dict set figures capacitance_pins [llength [electrical_violators -max_capacitance]]
  dict set figures cell_um2         [cell_area]
  with_output_to_variable text {report_power -scene typ -digits 4}
  set report [open $reports/9_recover_power_$label.txt w]
  puts $report $text
  close $report
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text match total]} {
    error "no total in the power report"
  }
  dict set figures power_typ_mw [expr {$total * 1000.0}]
  dict set figures unrouted_nets [unrouted_nets]
  return $figures
}

extract_corners $results/9_recover.spef {slow fast typ}
set before [stage_figures before]

# Setup keeps the routed margin at the slow corner, or what 9_eco left where
# that is less. Hold at both corners keeps the worst that 9_eco left, in
# both modes and in both views.
set routed_margin 0.06
set floors [dict create \
  func  [list [expr {min($routed_margin, [dict get $before setup_ns])}] \
              [expr {min([dict get $before hold_slow_ns], [dict get $before hold_fast_ns])}] \
              [dict get $before final_hold_ns]] \
  shift [list [expr {min($routed_margin, [dict get $before shift_setup_ns])}] \
              [dict get $before shift_hold_ns] \
              [dict get $before shift_final_hold_ns]]]

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------
proc smaller_master {master} {
  global dont_use_cells
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] match family size]} {
    return ""
  }
  foreach smaller_size {8 4 2 1} {
    if {$smaller_size < $size} {
      set smaller [[ord::get_db] findMaster $family$smaller_size]
      if {$smaller ne "NULL" && [$smaller getName] ni $dont_use_cells} {
        return $smaller
      }
    }
  }
  return ""
}

# A free cell goes one size down where every pin on its nets has at least
# the guard above the margin, so that no path under the guard loses a cell or
# a wire. Slacks are read first and the cells changed after, so that the
# timer updates once. Cells on untimed nets stay, and so does a cell once it
# has had to take its size back.
# A repeater or driver of a long net keeps its size. Sign-off read 0.83 ns
# of transition at the top's corridor repeaters after their drivers had
# been downsized, where the flow read them inside the 0.6 ns limit.
set long_net_um 100.0

proc drives_long_net {inst} {
  global long_net_um
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      set box [[$other getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span > [dbu $long_net_um]} {
      return 1
    }
  }
  return 0
}

proc downsize_pass {guard} {
  global candidates routed_margin refused
  set net_slack {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $net_slack $name] || $slack < [dict get $net_slack $name]} {
      dict set net_slack $name $slack
    }
  }

  set changed {}
  dict for {name inst} $candidates {
    if {[dict exists $refused $name]} {
      continue
    }
    set worst ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $net_slack [$net getName]]} {
        set worst ""
        break
      }
      set slack [dict get $net_slack [$net getName]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst < $routed_margin + $guard || [drives_long_net $inst]} {
      continue
    }
    set smaller [smaller_master [$inst getMaster]]
    if {$smaller ne ""} {
      dict set changed $name [[$inst getMaster] getName]
      replace_cell $name [$smaller getName]
    }
  }
  return $changed
}

# Cells on the nets of the given pins, and the drivers of those nets' drivers
proc cells_near {pin_names} {
  global block
  set near {}
  foreach pin_name $pin_names {
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      dict set near [$cell getName] 1
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal]} {
            dict set near [[$source getInst] getName] 1
          }
        }
      }
    }
  }
  return [dict keys $near]
}

# Pins of the paths under a floor. A hold path into a macro is timed with
# the extra margin, so its floor in the final view lies that much lower.
proc path_pins {path_delay scene floor {final_floor ""}} {
  global block macro_hold_extra
  set limit $floor
  if {$final_floor ne ""} {
    set limit [expr {max($floor, $final_floor)}]
  }
  set pins {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scene $scene \
      -slack_max [expr {$limit - 0.0005}] -group_path_count 1000 -endpoint_path_count 1] {
    set bound $limit
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set inst [$block findInst [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]
    if {$final_floor ne "" && $inst ne "NULL" && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set bound [expr {max($floor, $final_floor - $macro_hold_extra)}]
    }
    if {[get_property $path_end slack] >= $bound - 0.0005} {
      continue
    }
    foreach point [get_property $path_end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
  }
  return $pins
}

# The routed wires of a changed net can be slower than these, so a changed
# cell keeps the edges on its own nets the flow's slew margin inside their
# limits.
proc edges_short {name} {
  global block slew_margin
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    with_output_to_variable text {report_check_types -max_slew -digits 4 -net [[$iterm getNet] getName]}
    foreach {match limit slack} [regexp -all -inline -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+)} $text] {
      if {$slack < $limit * $slew_margin / 100.0} {
        return 1
      }
    }
  }
  return 0
}

# The changed cells around every path below its floor and every new
# transition or capacitance violation, and those whose edges are short of
# the margin, take back their earlier size until none is left. The changes
# that stay are returned.
proc restore_failures {changed mode} {
  global floors electrical_baseline refused
  lassign [dict get $floors $mode] setup_floor hold_floor final_floor
  for {set step 0} {$step < 20 && [dict size $changed] > 0} {incr step} {
    set pins [concat [path_pins max slow $setup_floor] [path_pins min slow $hold_floor $final_floor] \
                [path_pins min fast $hold_floor $final_floor]]
    set restore {}
    if {$mode eq "func"} {
      foreach pin [electrical_violators {-max_slew -max_capacitance}] {
        if {![dict exists $electrical_baseline $pin]} {
          lappend pins $pin
        }
      }
      foreach name [dict keys $changed] {
        if {[edges_short $name]} {
          dict set restore $name 1
        }
      }
    }
    foreach name [cells_near $pins] {
      if {[dict exists $changed $name]} {
        dict set restore $name 1
      }
    }
    if {[dict size $restore] == 0} {
      break
    }
    foreach name [dict keys $restore] {
      replace_cell $name [dict get $changed $name]
      dict unset changed $name
      dict set refused $name 1
    }
  }
  return $changed
}

# A size taken back in one mode can load a path of the other, so both modes
# are judged until neither takes anything back.
proc restore_modes {changed} {
  global macro_hold_extra
  while {1} {
    set count [dict size $changed]
    set changed [restore_failures $changed func]
    read_mode shift $macro_hold_extra
    set changed [restore_failures $changed shift]
    read_mode func $macro_hold_extra
    if {[dict size $changed] == $count} {
      return $changed
    }
  }
}

# Passes run from the largest guard down, so that the cells with most slack
# give up their size first and each pass starts from timing that holds.
set guards {1.0 0.5 0.3 0.2 0.1}

proc downsize_cells {} {
  global guards
  foreach guard $guards {
    set changed [downsize_pass $guard]
    set kept [restore_modes $changed]
    puts [format "Recovery: guard %.2f ns, %d cells one size down, %d kept" \
      $guard [dict size $changed] [dict size $kept]]
  }
  puts [format "Recovery: setup %.3f ns, hold %.3f ns on the wires of 9_eco" \
    [sta::worst_slack -max -scene slow] [worst_hold]]
}

# A round after routing first gives every changed cell around a failure
# its size from 9_eco back. New wires also move edges and clock arrivals a
# little through their coupling, which no size taken back mends, so repair
# then mends what still misses its floor, with the held cells and clock nets
# marked untouchable for the call.
source $::env(PNR_HOLD_REPAIR)

# The wires that each round routes again move a path by a few picoseconds,
# so repair aims that much above the floor.
set reroute_guard 0.01

proc restore_and_repair {} {
  global original block floors held_places macro_hold_extra electrical_baseline reroute_guard
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName]} {
      dict set changed $name [dict get $original $name]
    }
  }
  set kept [restore_modes $changed]
  puts "Recovery: [expr {[dict size $changed] - [dict size $kept]}] cells back to their size from 9_eco"

  set objects [lmap name [dict keys $held_places] {$block findInst $name}]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend objects $net
    }
  }
  set marked {}
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend marked $object
    }
  }

  set new_violators 0
  foreach pin [electrical_violators {-max_slew -max_capacitance}] {
    if {![dict exists $electrical_baseline $pin]} {
      incr new_violators
    }
  }
  if {$new_violators > 0} {
    repair_electrical
  }
  foreach {mode extra index} [list func $macro_hold_extra 1 func 0.0 2 shift $macro_hold_extra 1 shift 0.0 2] {
    read_mode $mode $extra
    set setup_floor [lindex [dict get $floors $mode] 0]
    set hold_floor  [lindex [dict get $floors $mode] $index]
    if {[sta::worst_slack -max -scene slow] < $setup_floor + $reroute_guard} {
      repair_timing -setup -skip_pin_swap -setup_margin [expr {$setup_floor + $reroute_guard}] -sequence {size}
    }
    if {[worst_hold] < $hold_floor} {
      repair_missed_hold $hold_floor
    }
  }
  read_mode func $macro_hold_extra

  foreach object $marked {
    $object setDoNotTouch 0
  }
}

set refused {}
set electrical_baseline {}
foreach pin [electrical_violators {-max_slew -max_capacitance}] {
  dict set electrical_baseline $pin 1
}

eco_round 9_recover downsize downsize_cells

# ----------------------------------------------------------------------------
# Judgement on the routed wires
# ----------------------------------------------------------------------------
# The edits were timed on the wires of 9_eco, and the changed cells' nets are
# routed again, so the result is extracted and judged once more. New wires
# were seen to cost a path up to 0.27 ns where most of its cells had
# changed, so rounds of restore and repair follow, at most five.
# Routing the changed nets again moves the worst paths by up to 0.025 ns
# either way at the kit's cut resistance, through wires that no size taken
# back restores, so the routed result is judged with that tolerance on
# setup and 0.005 ns on hold.
set setup_tolerance 0.025
set hold_tolerance  0.005

proc shortfalls {figures} {
  global before floors setup_tolerance hold_tolerance
  lassign [dict get $floors func] setup_floor hold_floor final_floor
  lassign [dict get $floors shift] shift_setup_floor shift_hold_floor shift_final_floor
  set failed {}
  foreach {name floor} [list setup_ns $setup_floor hold_slow_ns $hold_floor hold_fast_ns $hold_floor \
      final_hold_ns $final_floor shift_setup_ns $shift_setup_floor shift_hold_ns $shift_hold_floor \
      shift_final_hold_ns $shift_final_floor] {
    set tolerance [expr {[string match "*setup*" $name] ? $setup_tolerance : $hold_tolerance}]
    if {[dict get $figures $name] < $floor - $tolerance - 0.0005} {
      lappend failed [format "%s %.3f under %.3f" $name [dict get $figures $name] [expr {$floor - $tolerance}]]
    }
  }
  foreach name {slew_pins capacitance_pins} {
    if {[dict get $figures $name] > [dict get $before $name]} {
      lappend failed "$name [dict get $figures $name] over [dict get $before $name]"
    }
  }
  if {[dict get $figures unrouted_nets] > 0} {
    lappend failed "[dict get $figures unrouted_nets] nets without wires"
  }
  return $failed
}

extract_corners $results/9_recover.spef {slow fast typ}
set after [stage_figures after]
set failed [shortfalls $after]
for {set round 1} {$round <= 5 && [llength $failed] > 0} {incr round} {
  puts "Recovery: [join $failed {, }]"
  eco_round 9_recover restore$round restore_and_repair
  extract_corners $results/9_recover.spef {slow fast typ}
  set after [stage_figures after]
  set failed [shortfalls $after]
}
check_placement

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------
set moved {}
dict for {name place} $held_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation]] ne $place} {
    lappend moved $name
  }
}
foreach name [clock_network_cells] {
  if {![dict exists $held_places $name]} {
    lappend moved $name
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 9_recover

set smaller 0
set larger  0
set added   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $original $name]} {
    incr added
  } elseif {[dict get $original $name] ne [[$inst getMaster] getName]} {
    regexp {_([0-9]+)$} [dict get $original $name] match size_before
    regexp {_([0-9]+)$} [[$inst getMaster] getName] match size_after
    if {$size_after < $size_before} {
      incr smaller
    } else {
      incr larger
    }
  }
}
# 9_eco writes no report of its own where it needed no round.
set drc_file $reports/9_eco_drc.rpt
if {![file exists $drc_file]} {
  set drc_file $reports/9_drt_drc.rpt
}
set drc_before [router_violations $drc_file]
set drc_after  [router_violations $reports/9_recover_drc.rpt]

set report [open $reports/9_recover.txt w]
puts $report [format "%-18s %12s %12s" figure 9_eco 9_recover]
foreach {name digits} {setup_ns 3 hold_slow_ns 3 hold_fast_ns 3 final_hold_ns 3 shift_setup_ns 3
                       shift_hold_ns 3 shift_final_hold_ns 3 cell_um2 0 power_typ_mw 2 slew_pins 0
                       capacitance_pins 0 unrouted_nets 0} {
  puts $report [format "%-18s %12.${digits}f %12.${digits}f" $name [dict get $before $name] [dict get $after $name]]
}
puts $report [format "%-18s %12d %12d" router_violations $drc_before $drc_after]
puts $report [format "%-18s %12s %12d" cells_smaller "" $smaller]
puts $report [format "%-18s %12s %12d" cells_larger "" $larger]
puts $report [format "%-18s %12s %12d" cells_added "" $added]
puts $report [format "%-18s %12s %12d" held_cells_changed "" [llength $moved]]
puts $report [format "%-18s %12s %12d" run_s "" [expr {[clock seconds] - $started}]]
close $report
set report [open $reports/9_recover.txt]
puts [read $report]
close $report

if {[llength $moved] > 0} {
  error "held cells changed: [lrange $moved 0 9]"
}
if {$drc_after > $drc_before} {
  error "$drc_after router violations, against $drc_before after 9_eco"
}
if {[llength $failed] > 0} {
  error "recovery falls short: [join $failed {, }]"
}

save_stage 9_recover
