# ============================================================================
# corners.tcl : corners, margins, ties and reports behind placement
# ============================================================================

# Extraction takes the kit's nominal rules. Sign-off reads the slow corner
# with 12% more wire capacitance and the fast corner with 12% less, and the
# flow's parasitics are scaled alike.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_scale  {slow 1.12 fast 0.88 typ 1.0}

proc extract_corners {spef scenes} {
  global rcx_rules rc_scale
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  foreach scene $scenes {
    set scaled [file rootname $spef]_$scene.spef
    set sink [open $scaled w]
    puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_scale $scene] PF"]
    close $sink
    if {[llength $scenes] > 1} {
      read_spef -corner $scene $scaled
    } else {
      read_spef $scaled
    }
  }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# From the clock tree on, the stages time the slow and fast corners in one
# session, so that hold is repaired where each corner needs it. A stage that
# estimates power loads the typical corner as well.
set fast_corner      fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set typ_corner       typ_1p20V_25C
set sram_typ_corner  typ_1p20V_25C

proc read_corner_views {{scenes {slow fast}}} {
  global platform sram_names corner sram_corner fast_corner sram_fast_corner typ_corner sram_typ_corner
  set views [dict create \
    slow [list $corner      $sram_corner      BLOCK_LIBS] \
    fast [list $fast_corner $sram_fast_corner BLOCK_FAST_LIBS] \
    typ  [list $typ_corner  $sram_typ_corner  BLOCK_TYP_LIBS]]
  define_corners {*}$scenes
  foreach scene $scenes {
    lassign [dict get $views $scene] cell_corner macro_corner block_variable
    read_liberty -corner $scene $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach sram $sram_names {
      read_liberty -corner $scene [macro_liberty $sram $macro_corner]
    }
    set block_libs {}
    if {[info exists ::env($block_variable)]} {
      set block_libs $::env($block_variable)
    }
    foreach lib $block_libs {
      read_liberty -corner $scene [block_liberty $lib]
    }
  }
}

proc open_stage_corners {name {scenes {slow fast}}} {
  global results
  read_corner_views $scenes
  read_db $results/$name.odb
}

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
# A macro clock pin must reach its clock port through buffers and inverters
# alone. The first other cell on the way back is returned.
proc gate_on_clock_path {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no net"
    }
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      return "[$inst getName] ($master)"
    }
    set iterm [$inst findITerm A]
  }
  return "a chain of over 64 cells"
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# The macros' inputs need up to 0.91 ns of hold at the slow corner, and a
# small miss there was seen to survive to sign-off. Their clock pins get a
# larger hold uncertainty in the flow's sessions alone, so that repair keeps
# an extra margin on them.
proc add_macro_hold_margin {extra} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach pin {A_CLK B_CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set clock_pin [pin_named [$inst getName]/$pin]
        set_clock_uncertainty -setup 0.20 $clock_pin
        set_clock_uncertainty -hold [expr {0.05 + $extra}] $clock_pin
      }
    }
  }
}

# The database's names escape their brackets, so they serve as patterns.
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  return $pin
}

# The constraints of one mode, with the macros' extra hold margin
proc read_mode {mode extra} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  add_macro_hold_margin $extra
}

# Hold in shift mode is repaired in the same session: the constraints are
# read again for shift, repaired, and read again for func.
proc repair_shift_hold {margin extra} {
  read_mode shift $extra
  repair_timing -hold -skip_pin_swap -hold_margin $margin
  read_mode func $extra
}

proc shift_hold_slack {extra} {
  read_mode shift $extra
  set slack [dict create]
  foreach scene {slow fast} {
    dict set slack $scene [sta::worst_slack -min -scene $scene]
  }
  read_mode func $extra
  return $slack
}

# ----------------------------------------------------------------------------
# Macro ties
# ----------------------------------------------------------------------------
# Synthesis drives the macros' tied inputs (BIST and delay pins) from a few
# tie cells through buffers and inverters, and those long nets break the
# macros' slew limit. Every such pin gets a tie cell of its own at the pin,
# and the chains left without loads are removed.
proc constant_value {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_tielo { return [expr {$inversions % 2}] }
      sg13g2_tiehi { return [expr {1 - $inversions % 2}] }
      sg13g2_inv_* { incr inversions }
      sg13g2_buf_* { }
      default      { return "" }
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc tie_macro_inputs {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set count 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set value [constant_value $net]
      if {$value eq ""} {
        continue
      }
      set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set output [expr {$value ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block $master macro_tie_$count]
      set box [$iterm getBBox]
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block macro_tied_$count]
      [$tie findITerm $output] connect $tie_net
      $iterm disconnect
      $iterm connect $tie_net
      dict set old_nets [$net getName] $net
      incr count
    }
  }

  # Drivers left without loads, back to the first shared net
  set removed 0
  set names [dict keys $old_nets]
  while {[llength $names] > 0} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
        continue
      }
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend next [[$input getNet] getName]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set names [lsort -unique $next]
  }
  global_connect
  puts "Ties: $count macro pins tied at the pin, $removed cells without loads removed"
}

# ----------------------------------------------------------------------------
# Edits on the routed database
# ----------------------------------------------------------------------------
# One round of edits: cells are sized, added or removed by the edits proc,
# and the wires of every net that touches a changed or moved cell are routed
# again.
proc eco_round {stage round edits} {
  global reports min_routing_layer max_routing_layer fill_cells
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  $edits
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
  detailed_route -output_drc $reports/${stage}_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  filler_placement $fill_cells
  global_connect
}

# Pins over a transition or capacitance limit (checks as report_check_types
# takes them) in func mode, with the test controls released as sign-off's
# shift mode has them
proc electrical_violators {checks} {
  set held {}
  foreach name {scan_en scan_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      unset_case_analysis $port
      lappend held $port
    }
  }
  with_output_to_variable text {report_check_types {*}$checks -violators}
  foreach port $held {
    set_case_analysis 0 $port
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line match pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Router violations left in a report of detailed_route
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set source [open $file]
  set count [regexp -all -line {^violation type:} [read $source]]
  close $source
  return $count
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc report_stage {name} {
  global reports
  set enable_slack {}
  foreach scene {slow fast} {
    report_checks -path_delay max -scene $scene -group_path_count 20 -fields {slew cap fanout} \
      > $reports/${name}_setup_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 20 -fields {slew cap fanout} \
      > $reports/${name}_hold_$scene.txt
    dict set enable_slack $scene [report_enable_paths $reports/${name}_enable_$scene.txt -scene $scene]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${name}_electrical.txt

  set cells      0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    } elseif {![$master isFiller]} {
      incr cells
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set area [cell_area]

  set metrics [open $reports/${name}_metrics.txt w]
  foreach scene {slow fast} {
    puts $metrics [format "wns_%s_ns    %.3f" $scene [sta::worst_slack -max -scene $scene]]
    puts $metrics [format "tns_%s_ns    %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $metrics [format "hold_%s_ns   %.3f" $scene [sta::worst_slack -min -scene $scene]]
    if {[dict get $enable_slack $scene] ne ""} {
      puts $metrics [format "enable_%s_ns %.3f" $scene [dict get $enable_slack $scene]]
    }
  }
  puts $metrics [format "cells          %d" $cells]
  puts $metrics [format "cell_um2       %.0f" $area]
  puts $metrics [format "macro_um2      %.0f" $macro_area]
  puts $metrics [format "core_um2       %.0f" $core_area]
  puts $metrics [format "utilization    %.3f" [expr {($area + $macro_area) / $core_area}]]
  close $metrics
}

# Clock arrival at every register and macro clock pin, by corner: the
# earliest and latest insertion and the spread of the pins' mean arrivals.
proc report_clock_sinks {file macro_pins limit} {
  set report [open $file w]
  puts $report [format "%-6s %-6s %-8s %6s %10s %10s %10s %10s" \
    corner clock group pins early_ns late_ns mean_ns spread_ns]
  foreach scene {slow fast} {
    set arrivals {}
    set pins [all_registers -clock_pins]
    set names [lmap pin $pins {get_full_name $pin}]
    set macro_names {}
    foreach name $macro_pins {
      set pin [pin_named $name]
      lappend macro_names [get_full_name $pin]
      if {[get_full_name $pin] ni $names} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      set group [expr {$name in $macro_names ? "macro" : "flop"}]
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict lappend arrivals "$clock $group" [list $early $late]
        dict lappend arrivals "$clock all" [list $early $late]
      }
    }
    dict for {key values} $arrivals {
      lassign $key clock group
      set early  [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
      set late   [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
      set middle [lmap value $values {expr {([lindex $value 0] + [lindex $value 1]) / 2.0}}]
      set mean   [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
      set spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
      puts $report [format "%-6s %-6s %-8s %6d %10.3f %10.3f %10.3f %10.3f" \
        $scene $clock $group [llength $values] $early $late $mean $spread]
      if {$group eq "all" && $late > $limit} {
        puts $report [format "%-6s %-6s late insertion %.3f ns is over %.3f ns" $scene $clock $late $limit]
      }
    }
  }
  close $report
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK B_CLK clk} {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [$inst getName]/$name
      }
    }
  }
  return $pins
}
