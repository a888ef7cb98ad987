# ============================================================================
# eco_metal_final.tcl : final views and reports of a metal-only ECO
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners eco_metal
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
check_antennas -report_file $reports/eco_final_antennas.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_corners $results/final.spef {slow fast}

report_stage eco_final
set shift_hold [shift_hold_slack 0.0]
set violations 0
set drc [open $reports/eco_final_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set metrics [open $reports/eco_final_metrics.txt a]
foreach scene {slow fast} {
  puts $metrics [format "shift_hold_%s_ns %.3f" $scene [dict get $shift_hold $scene]]
}
puts $metrics [format "router_violations %d" $violations]
close $metrics
report_clock_sinks $reports/eco_final_clock.txt [macro_clock_pins] $cts_max_insertion
report_clock_skew -digits 3 > $reports/eco_final_skew.txt

# ----------------------------------------------------------------------------
# Paths of the edit
# ----------------------------------------------------------------------------
# The worst setup and hold path into each pin that the ECO reconnected
set edit [open $reports/eco_metal_edit.txt]
set paths [open $reports/eco_final_edit_paths.txt w]
foreach line [split [read $edit] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [pin_named [lindex $line 0]]
  foreach scene {slow fast} {
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -through $pin -path_delay $delay \
        -scene $scene -fields {slew cap}]
      puts $paths $text
    }
  }
}
close $edit
close $paths

# ----------------------------------------------------------------------------
# Wires of the edit
# ----------------------------------------------------------------------------
# For each net that the edit touched: its routed length, the slow corner's
# delay from the latest driver input (a register's clock) to the latest
# load, and the worst partial and cumulative antenna ratios on a metal layer.
set edit [open $reports/eco_metal_edit.txt]
set edit_nets {}
foreach line [split [read $edit] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  foreach name [lrange $line 1 2] {
    dict set edit_nets $name 1
  }
}
close $edit

proc latest_arrival {pin scene} {
  set latest ""
  set edges {rise fall}
  if {[get_property $pin lib_pin_name] eq "CLK"} {
    set edges rise
  }
  foreach edge $edges {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return $latest
}

set source [open $reports/eco_metal_start_lengths.txt]
set start_lengths {}
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set start_lengths [lindex $line 0] [lindex $line 1]
  }
}
close $source

set block [ord::get_db_block]
set wires [open $reports/eco_final_wires.txt w]
puts $wires [format "# %-26s %-34s %5s %9s %9s %9s %9s %7s %7s" net driver loads start_um length_um cap_pf \
  delay_ns par car]
set index 0
dict for {name value} $edit_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "edited net $name is not in the final database"
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDefUnits])}]

  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin_name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin_name
    }
  }
  set cap [sta::format_capacitance [[sta::find_net $name] capacitance [sta::cmd_scene] max] 4]

  # Stage delay: latest driver input to latest load, at the slow corner
  set delay "-"
  if {$driver ne "" && [llength $loads] > 0} {
    set driver_inst [get_cells -of_objects [get_pins $driver]]
    set inputs [get_pins -of_objects $driver_inst -filter "direction == input"]
    foreach input $inputs {
      if {[get_property $input lib_pin_name] eq "CLK"} {
        set inputs [list $input]
        break
      }
    }
    set start ""
    foreach input $inputs {
      set arrival [latest_arrival $input slow]
      if {$arrival ne "" && ($start eq "" || $arrival > $start)} {
        set start $arrival
      }
    }
    set end ""
    foreach load $loads {
      set arrival [latest_arrival [get_pins $load] slow]
      if {$arrival ne "" && ($end eq "" || $arrival > $end)} {
        set end $arrival
      }
    }
    if {$start ne "" && $end ne ""} {
      set delay [format "%.3f" [expr {$end - $start}]]
    }
  }

  # Worst partial and cumulative area ratios on a metal layer
  set antenna_report $reports/eco_final_antenna_[incr index].txt
  check_antennas -verbose -net $name -report_file $antenna_report
  set source [open $antenna_report]
  set text [read $source]
  close $source
  set par 0.0
  set car 0.0
  foreach {match ratio} [regexp -all -inline {Partial area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Gate area\)} $text] {
    set par [expr {max($par, $ratio)}]
  }
  foreach {match ratio} [regexp -all -inline {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+[0-9.]+ \(Cumulative area\)} $text] {
    set car [expr {max($car, $ratio)}]
  }
  if {![dict exists $start_lengths $name]} {
    error "no start length of edited net $name"
  }
  puts $wires [format "%-28s %-34s %5d %9.1f %9.1f %9s %9s %7.1f %7.1f" $name $driver [llength $loads] \
    [dict get $start_lengths $name] $length $cap $delay $par $car]
}
close $wires
