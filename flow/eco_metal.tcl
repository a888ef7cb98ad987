# ============================================================================
# eco_metal.tcl : metal-only ECO on the spare cells of a routed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_views
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_level_routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------
# The synthesized patched level: every cell with its pin nets, and the
# driver of every net. Names lose their escapes here and get the database's
# escaped brackets where they are looked up.
set source [open $::env(ECO_NETLIST)]
set text [read $source]
close $source

proc plain_name {name} {
  string trim [string trimleft [string trim $name] "\\"]
}

proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

set output_pins {}
proc output_pins {master_name} {
  global db output_pins
  if {![dict exists $output_pins $master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "the patched netlist uses $master_name, which the start does not know"
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend pins [$mterm getName]
      }
    }
    dict set output_pins $master_name $pins
  }
  dict get $output_pins $master_name
}

# Synthesis keeps each spare cluster a module of its own, so the netlist is
# flattened here and the cells take the database's names (u_spare_3/u_dff).
set modules {}
foreach chunk [split [string map [list endmodule \x01] $text] \x01] {
  if {[regexp {(?:^|\n)\s*module\s+([^\s(]+)\s*\([^;]*\);(.*)$} $chunk -> module body]} {
    dict set modules $module $body
  }
}
if {![dict exists $modules [$block getName]]} {
  error "no module [$block getName] in $::env(ECO_NETLIST)"
}

proc scoped_net {net prefix ports} {
  if {[dict exists $ports $net]} {
    return [dict get $ports $net]
  }
  return $prefix$net
}

set netlist_cells {}
set netlist_drivers {}
proc read_module {module prefix ports} {
  global modules netlist_cells netlist_drivers
  set body [dict get $modules $module]
  foreach {match master name pin_text} [regexp -all -inline {\n\s*(\S+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $body] {
    if {$master in {module input output inout wire assign}} {
      continue
    }
    set name $prefix[plain_name $name]
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\\\S+|\w+)\s*\(([^()]*)\)} $pin_text] {
      set net [plain_name $net]
      if {$net ne ""} {
        set net [scoped_net $net $prefix $ports]
      }
      dict set pins [plain_name $pin] $net
    }
    if {[dict exists $modules $master]} {
      foreach net [dict values $pins] {
        if {[regexp {[{},]} $net]} {
          error "a port of $name is on $net, more than one net, which is not read"
        }
      }
      read_module $master $name/ $pins
      continue
    }
    dict set netlist_cells $name [list $master $pins]
    foreach pin [output_pins $master] {
      if {[dict exists $pins $pin] && [dict get $pins $pin] ne ""} {
        dict set netlist_drivers [dict get $pins $pin] [list $name $pin]
      }
    }
  }
}
read_module [$block getName] "" {}
if {[dict size $netlist_cells] == 0} {
  error "no cell read from $::env(ECO_NETLIST)"
}
puts "ECO: [dict size $netlist_cells] cells read from the patched netlist"

# Driver of a netlist net, seen through the buffers that synthesis may put
# on a register output
proc netlist_source {net} {
  global netlist_cells netlist_drivers
  for {set depth 0} {$depth < 16} {incr depth} {
    if {![dict exists $netlist_drivers $net]} {
      return ""
    }
    lassign [dict get $netlist_drivers $net] name pin
    set master [lindex [dict get $netlist_cells $name] 0]
    if {[regexp {^u_spare_} $name] || ![string match "sg13g2_buf_*" $master]} {
      return [list $name $pin]
    }
    set net [dict get [lindex [dict get $netlist_cells $name] 1] A]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Reconnections
# ----------------------------------------------------------------------------
# Only a pin that the start ties to its cluster's tie net can change. In the
# patched netlist it is still tied, or driven by a cell of its own cluster
# or by a register of the start, and it moves to the routed net of that
# driver's output.
proc start_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name in the start"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] $inst_name has no pin $pin"
  }
  return [$iterm getNet]
}

proc tie_nets {cluster netlist} {
  global netlist_cells
  set nets {}
  foreach {tie pin} {u_tie_lo L_LO u_tie_hi L_HI} {
    set name u_spare_$cluster/$tie
    if {$netlist} {
      dict set nets [dict get [lindex [dict get $netlist_cells $name] 1] $pin] $tie
    } else {
      dict set nets [start_net $name $pin] $tie
    }
  }
  return $nets
}

set reconnections {}
set used_cells {}
set kept_pins 0
foreach name [lsort [dict keys $netlist_cells]] {
  if {![regexp {^u_spare_([0-9]+)/} $name -> cluster] || [regexp {/u_tie_(lo|hi)$} $name]} {
    continue
  }
  set netlist_ties [tie_nets $cluster 1]
  set start_ties   [tie_nets $cluster 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare cell $name is not in the start"
  }
  dict for {pin net} [lindex [dict get $netlist_cells $name] 1] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set now [$iterm getNet]
    set tied_now [expr {$now ne "NULL" && [dict exists $start_ties $now]}]
    if {!$tied_now} {
      if {[dict exists $netlist_ties $net]} {
        error "the patch ties $name/$pin, which the start does not tie: a metal-only ECO opens ties only"
      }
      incr kept_pins
      continue
    }

    if {[dict exists $netlist_ties $net]} {
      set tie [dict get $netlist_ties $net]
      if {[dict get $start_ties $now] eq $tie} {
        continue
      }
      set target [start_net u_spare_$cluster/$tie [expr {$tie eq "u_tie_lo" ? "L_LO" : "L_HI"}]]
      set origin "$tie of its cluster"
    } else {
      set source [netlist_source $net]
      if {$source eq ""} {
        error "$name/$pin is on $net in the patched netlist, which no cell drives"
      }
      lassign $source driver driver_pin
      set driver_master [lindex [dict get $netlist_cells $driver] 0]
      if {[regexp {^u_spare_([0-9]+)/} $driver -> driver_cluster]} {
        if {$driver_cluster != $cluster} {
          error "$name/$pin is driven by $driver of another cluster"
        }
        dict set used_cells $driver 1
        set driver_inst [$block findInst $driver]
      } else {
        set driver_inst [$block findInst [db_name $driver]]
        if {$driver_inst eq "NULL" || ![string match "sg13g2_*df*" $driver_master]
            || ![string match "sg13g2_*df*" [[$driver_inst getMaster] getName]]} {
          error "$name/$pin is driven by $driver ($driver_master), neither a cell of cluster $cluster nor a register of the start"
        }
      }
      set target [$driver_inst findITerm $driver_pin]
      if {[$target getNet] ne "NULL"} {
        set target [$target getNet]
      }
      set origin "$driver/$driver_pin"
    }
    lappend reconnections [list $iterm $now $target $origin]
    dict set used_cells $name 1
  }
}
if {[llength $reconnections] == 0} {
  error "the patched netlist opens no tie of any spare cell"
}

# ----------------------------------------------------------------------------
# Start of the edit
# ----------------------------------------------------------------------------
# Every cell's master, place, orientation and status, fill included, must
# come through the edit unchanged.
proc base_layers {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set before [base_layers]

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
global_route -start_incremental

# Marks are lifted from the used cells and the touched spare nets alone.
# A tie net keeps tying other spare cells, so it is held again after the
# edit.
set held_again {}
dict for {name value} $used_cells {
  [$block findInst $name] setDoNotTouch 0
}

# A spare output that the start leaves without a net gets one.
set touched_nets {}
set edits {}
foreach reconnection $reconnections {
  lassign $reconnection iterm from to origin
  if {[string match "*dbITerm*" $to]} {
    if {[$to getNet] eq "NULL"} {
      set name eco_[string map {. _ / _} $origin]
      $to connect [odb::dbNet_create $block $name]
    }
    set to [$to getNet]
  }
  lappend edits [list $iterm $from $to $origin]
  dict set touched_nets [$from getName] $from
  dict set touched_nets [$to getName] $to
}
dict for {name net} $touched_nets {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set held_again $name $net
  }
}
puts "ECO: [llength $edits] pins reconnected on [dict size $used_cells] spare cells,\
  [dict size $touched_nets] nets touched, $kept_pins spare clock and reset pins kept"

set record [open $reports/eco_metal_edit.txt w]
puts $record [format "# %-34s %-28s %-28s %s" pin from to driver]
foreach edit $edits {
  lassign $edit iterm from to origin
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $to
  puts [format "ECO: %s from %s to %s (%s)" $pin [$from getName] [$to getName] $origin]
  puts $record [format "%-36s %-28s %-28s %s" $pin [$from getName] [$to getName] $origin]
}

dict for {name net} $held_again {
  set still_spare 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      set still_spare 1
    }
  }
  if {$still_spare} {
    $net setDoNotTouch 1
  } else {
    dict unset held_again $name
  }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# The touched nets lose their wires and are routed again. Every other wire
# stays as the start has it, unless the router moves it to clear a rule.
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_metal_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
set after [base_layers]
set changed {}
dict for {name cell} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
    lappend changed $name
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "the ECO changed [llength $changed] cells of the base layers, such as [lrange $changed 0 4]"
}

puts $record [format "# used cells     %s" [lsort [dict keys $used_cells]]]
puts $record [format "# touched nets   %s" [lsort [dict keys $touched_nets]]]
puts $record [format "# held again     %s" [lsort [dict keys $held_again]]]
close $record
puts "ECO: [dict size $before] cells of the start unchanged in master, place and orientation"

save_stage eco_metal
