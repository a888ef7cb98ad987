# ============================================================================
# common.tcl : kit views, level settings and stage helpers
# ============================================================================

set level   $::env(LEVEL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source $::env(FLOW_DIR)/$level.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# The flow reads the views that sign-off reads: the platform's technology,
# cell and macro views, and the kit's own macro views where the platform
# has none.
set platform      $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner        slow_1p08V_125C
set sram_corner   slow_1p08V_125C
set tech_lef      $platform/lef/sg13g2_tech.lef
set cell_lef      $platform/lef/sg13g2_stdcell.lef
set cell_liberty  $platform/lib/sg13g2_stdcell_$corner.lib
set sram_names {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

proc macro_view {name kind suffix} {
  global platform kit
  set own $platform/$kind/$name$suffix
  if {[file exists $own]} {
    return $own
  }
  return $kit/$kind/$name$suffix
}

# The platform's copies of the macros' Liberty give the read data's
# capacitance limit in farads, in files whose unit is pF, so the flow reads a
# copy with the kit's own value of 0.064 pF.
proc macro_liberty {name corner} {
  set path [macro_view $name lib _$corner.lib]
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp {max_capacitance\s*:\s*"6\.4e-14"} $text]} {
    return $path
  }
  file mkdir $::env(RESULTS_DIR)/views
  set copy $::env(RESULTS_DIR)/views/[file tail $path]
  set sink [open $copy w]
  puts -nonewline $sink [regsub -all {(max_capacitance\s*:\s*)"6\.4e-14"} $text {\10.064}]
  close $sink
  return $copy
}

# A block's view gives the clock-tree delay to its earliest and latest sink,
# and the tree builder balances the block's clock pin against that. Where
# BLOCK_TREE_LATENCY is mean, the flow reads a copy whose two delays are both
# moved to the block's mean sink, from the latency record written beside the
# view, so that the block's sinks line up with the level's own on average.
# Only the clock-tree delays differ from the view itself.
proc block_liberty {path} {
  if {![info exists ::env(BLOCK_TREE_LATENCY)] || $::env(BLOCK_TREE_LATENCY) ne "mean"} {
    return $path
  }
  set record [file rootname $path].latency
  if {![file exists $record]} {
    error "no latency record $record beside the view $path"
  }
  set source [open $record]
  set figures [dict create {*}[read $source]]
  close $source
  foreach name {mean min max} {
    if {![dict exists $figures $name]} {
      error "$record gives no $name"
    }
  }
  set later   [expr {[dict get $figures max] - [dict get $figures mean]}]
  set earlier [expr {[dict get $figures mean] - [dict get $figures min]}]

  set source [open $path]
  set text [read $source]
  close $source
  set copy_text ""
  set shift 0.0
  set moved 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(timing|pin|bus|internal_power)\s*\(} $line]} {
      set shift 0.0
    } elseif {[regexp {timing_type\s*:\s*max_clock_tree_path} $line]} {
      set shift [expr {-$later}]
    } elseif {[regexp {timing_type\s*:\s*min_clock_tree_path} $line]} {
      set shift $earlier
    }
    if {$shift != 0.0 && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line match head values tail]} {
      set values [lmap value [split $values ","] {format %.5f [expr {$value + $shift}]}]
      set line "$head[join $values ,]$tail"
      incr moved
    }
    append copy_text $line "\n"
  }
  if {$moved == 0} {
    error "$path has no clock-tree delay to move"
  }
  file mkdir $::env(RESULTS_DIR)/views
  set copy $::env(RESULTS_DIR)/views/[file tail $path]
  set sink [open $copy w]
  puts -nonewline $sink [string range $copy_text 0 end-1]
  close $sink
  puts [format "Views: %s clock-tree delays moved to the mean sink (%.3f later, %.3f earlier)" \
    [file tail $path] $later $earlier]
  return $copy
}

# Cells that placement and repair leave alone
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
}

proc read_views {} {
  global tech_lef cell_lef cell_liberty sram_names sram_corner
  read_lef $tech_lef
  read_lef $cell_lef
  foreach name $sram_names {
    read_lef [macro_view $name lef .lef]
  }
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_liberty $cell_liberty
  foreach name $sram_names {
    read_liberty [macro_liberty $name $sram_corner]
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [block_liberty $lib]
  }
}

proc read_liberty_only {} {
  global cell_liberty sram_names sram_corner
  read_liberty $cell_liberty
  foreach name $sram_names {
    read_liberty [macro_liberty $name $sram_corner]
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty [block_liberty $lib]
  }
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc open_stage {name} {
  global results
  read_liberty_only
  read_db $results/$name.odb
}

# Behind the tree the port budgets count from the registers' mean clock
# arrival, which the constraints find only once ::clock_tree_built is set.
proc read_constraints {} {
  global dont_use_cells
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_parasitic_rc
  set_dont_use $dont_use_cells
}

# The platform's correlation values put 2 ohms on Via1 to Via4, a tenth of
# the kit's, and a wire of many cuts then reads fast. Every cut takes the
# kit's own resistance from the technology LEF, as sign-off extracts it.
proc set_parasitic_rc {} {
  global tech_lef
  source $::platform/setRC.tcl
  set source [open $tech_lef]
  set text [read $source]
  close $source

  set cuts {}
  set name ""
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match name]} {
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line match type]} {
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
      dict set cuts $name $ohms
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line match end] && $end eq $name} {
      set name ""
      set type ""
    }
  }
  foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cuts $via]} {
      error "no resistance of $via in $tech_lef"
    }
    set ohms [dict get $cuts $via]
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    set stored [[[ord::get_db_tech] findLayer $via] getResistance]
    if {abs($stored - $ohms) > 1e-6 * $ohms} {
      error "$via holds $stored ohms, not the kit's $ohms"
    }
  }
}

# Electrical repair passes over a port under case analysis, and the test
# controls are held in func, so they are released for the repair, to keep
# the scan enable's tree within the transition limit that sign-off judges.
proc repair_electrical {} {
  global slew_margin
  set held {}
  foreach name {scan_en scan_mode} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      unset_case_analysis $port
      lappend held $port
    }
  }
  repair_design -slew_margin $slew_margin
  foreach port $held {
    set_case_analysis 0 $port
  }
}

# A level may route its clock trunk on layers of its own. Nets that reach a
# register or macro clock pin stay on the signal layers.
proc set_level_routing_layers {} {
  global min_routing_layer max_routing_layer
  if {[info exists ::clock_routing_layers]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $::clock_routing_layers
  } else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
  }
}

proc save_stage {name} {
  global results
  write_db  $results/$name.odb
  write_def $results/$name.def
}

proc find_insts {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  string compare [$a getName] [$b getName]
}

# Clock gates stand behind the design's wrapper. A latch-based gate's enable
# must settle before the rising edge at the gate, which stands above its
# flops in the tree, so the worst paths into the enables are reported apart
# from the others. The worst enable slack is returned, empty without gates.
set clock_gate_master sg13g2_slgcp_1

proc report_enable_paths {file args} {
  set enables {}
  foreach inst [find_insts $::clock_gate_master] {
    lappend enables {*}[get_pins -quiet [$inst getName]/GATE]
  }
  if {[llength $enables] == 0} {
    set report [open $file w]
    puts $report "No clock gate enables"
    close $report
    return ""
  }
  report_checks -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 \
    -format end {*}$args > $file
  report_checks -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} {*}$args >> $file
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -to $enables -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The cells of the clusters u_spare_<n>, and the nets that join only cells
# of one cluster: its ties and its open outputs. Layout holds them all as
# untouchable, so that no repair removes, buffers or splits them.
proc spare_clusters {} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_spare_([0-9]+)[./]} [$inst getName] -> index]} {
      dict lappend clusters $index $inst
    }
  }
  return $clusters
}

proc spare_nets {} {
  set nets {}
  dict for {index insts} [spare_clusters] {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
          continue
        }
        set inside 1
        foreach other [$net getITerms] {
          if {![regexp "^u_spare_${index}\[./\]" [[$other getInst] getName]]} {
            set inside 0
            break
          }
        }
        if {$inside} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc is_spare_flop {inst} {
  expr {[regexp {^u_spare_[0-9]+[./]} [$inst getName]] && [[$inst getMaster] isSequential]}
}

# mark_spares 1|0 ?cells?: all cells and nets, or the flops and the nets on
# their pins alone
proc mark_spares {value {cells all}} {
  set count 0
  dict for {index insts} [spare_clusters] {
    foreach inst $insts {
      if {$cells eq "all" || [is_spare_flop $inst]} {
        $inst setDoNotTouch $value
        incr count
      }
    }
  }
  set nets 0
  foreach net [spare_nets] {
    set on_flop [expr {$cells eq "all"}]
    foreach iterm [$net getITerms] {
      if {[is_spare_flop [$iterm getInst]]} {
        set on_flop 1
      }
    }
    if {$on_flop} {
      $net setDoNotTouch $value
      incr nets
    }
  }
  puts "Spares: $count cells and $nets nets [expr {$value ? {held} : {released}}]"
}

# ----------------------------------------------------------------------------
# Recorded pins
# ----------------------------------------------------------------------------
# Each line of the record gives a pin's name, layer and box in microns. Every
# signal port must have exactly one line.
proc place_recorded_pins {path} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set placed {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      error "pin record $path: cannot read '$line'"
    }
    lassign $line name layer_name llx lly urx ury
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || [dict exists $placed $name]} {
      error "pin record $path: '$line' names no port or layer, or repeats a port"
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    $pin setPlacementStatus FIRM
    dict set placed $name 1
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pin record $path holds no pin for port [$bterm getName]"
    }
  }
  puts "Pins: [dict size $placed] placed from $path"
}
