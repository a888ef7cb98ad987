# ============================================================================
# 6_dpl.tcl : repair, detailed placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 5_spares
read_constraints
set block [ord::get_db_block]
set_level_routing_layers

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# A constant net carries no edge in the flow's timing, so a tie that feeds
# far loads gets buffers whose slow edges only sign-off sees. The tie nets
# held since global placement are released, and every load gets a tie of
# its own beside it; the spare clusters' ties stay held.
foreach inst [$block getInsts] {
  if {[string match "sg13g2_tie*" [[$inst getMaster] getName]] && ![string match "u_spare_*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
}

# ----------------------------------------------------------------------------
# Clock gates at their ports
# ----------------------------------------------------------------------------
# A gate whose enable comes from an input port has only the link's share of
# the cycle less the tree below the gate, and global placement does not pull
# it toward the pin for that. Each such gate is placed beside the pin,
# legalized and fixed there before the clock tree is built. Buffers and
# inverters on the way are passed freely, other cells up to port_gate_cells,
# and the ports in port_gate_ignored are passed over.
proc enable_ports {iterm cells} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports $bterm
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set left $cells
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
      if {$left == 0} {
        continue
      }
      incr left -1
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend ports {*}[enable_ports $input $left]
      }
    }
  }
  return $ports
}

set die [$block getDieArea]
set gates [find_insts $clock_gate_master]
set port_gates {}
foreach gate $gates {
  set ports {}
  foreach bterm [enable_ports [$gate findITerm GATE] $port_gate_cells] {
    set name [$bterm getName]
    set ignored 0
    foreach pattern $port_gate_ignored {
      if {[string match $pattern $name]} {
        set ignored 1
      }
    }
    if {!$ignored} {
      dict set ports $name $bterm
    }
  }
  if {[dict size $ports] == 0} {
    continue
  }
  set port [lindex [dict values $ports] 0]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set depth [dbu $port_gate_distance]
  switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
    west  { incr x $depth }
    east  { incr x -$depth }
    south { incr y $depth }
    north { incr y -$depth }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend port_gates $gate
  puts "Clock gates: [$gate getName] placed beside [$port getName]"
}
puts "Clock gates: [llength $port_gates] of [llength $gates] take their enable from a port"

# ----------------------------------------------------------------------------
# Electrical repair and legal places
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_electrical
detailed_placement
foreach gate $port_gates {
  $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Repair keeps the logic and its pin order, so that the equivalence checker
# pairs the placed netlist with synthesis in minutes. Rebuilt cones gained
# 0.07 ns at the lane, where it met the target without them.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# Every cell's supply pins reach the grid once the cells sit in their rows.
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $reports/6_dpl_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/6_dpl_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/6_dpl_electrical.txt
report_design_area > $reports/6_dpl_area.txt
set enable_slack [report_enable_paths $reports/6_dpl_enable.txt]

set cells      0
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set metrics [open $reports/6_dpl_metrics.txt w]
puts $metrics [format "wns_ns       %.3f" [sta::worst_slack -max]]
puts $metrics [format "tns_ns       %.3f" [sta::total_negative_slack -max]]
puts $metrics [format "hold_ns      %.3f" [sta::worst_slack -min]]
if {$enable_slack ne ""} {
  puts $metrics [format "enable_ns    %.3f" $enable_slack]
}
puts $metrics [format "cells        %d" $cells]
puts $metrics [format "cell_um2     %.0f" $cell_area]
puts $metrics [format "macro_um2    %.0f" $macro_area]
puts $metrics [format "core_um2     %.0f" $core_area]
puts $metrics [format "utilization  %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
close $metrics

save_stage 6_dpl
write_verilog $results/6_dpl.v
