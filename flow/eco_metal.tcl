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
# Edit
# ----------------------------------------------------------------------------
# Each line of the derived edit names a pin of the start and the net, or
# the output pin, that it moves to. Names are the netlist's, and the
# database holds brackets escaped.
proc db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [db_name $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no cell $name in the start"
}

proc find_net {name} {
  global block
  foreach candidate [list $name [db_name $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the start"
}

proc find_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] $inst_name has no pin $pin"
  }
  return $iterm
}

set source [open $::env(ECO_EDIT)]
set reconnections {}
set used_cells {}
foreach line [split [read $source] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line inst_name pin kind target target_pin
  set iterm [find_iterm $inst_name $pin]
  set from [$iterm getNet]
  if {$from eq "NULL"} {
    error "$inst_name/$pin has no net in the start"
  }
  if {$kind eq "net"} {
    set to [find_net $target]
  } elseif {$kind eq "pin"} {
    set to [find_iterm $target $target_pin]
    dict set used_cells [[$to getInst] getName] 1
  } else {
    error "edit line not understood: $line"
  }
  if {[regexp {^u_spare_} $inst_name]} {
    dict set used_cells [[$iterm getInst] getName] 1
  }
  lappend reconnections [list $iterm $from $to "$inst_name/$pin"]
}
close $source
if {[llength $reconnections] == 0} {
  error "the edit $::env(ECO_EDIT) reconnects no pin"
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
      set name eco_[string map {. _ / _} [[$to getInst] getName]/[[$to getMTerm] getName]]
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
puts "ECO: [llength $edits] pins reconnected, [dict size $used_cells] spare cells used,\
  [dict size $touched_nets] nets touched"

set record [open $reports/eco_metal_edit.txt w]
puts $record [format "# %-42s %-28s %s" pin from to]
foreach edit $edits {
  lassign $edit iterm from to origin
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $to
  puts [format "ECO: %s from %s to %s" $pin [$from getName] [$to getName]]
  puts $record [format "%-44s %-28s %s" $pin [$from getName] [$to getName]]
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
# Their lengths in the start go into a record for the wire table.
set lengths [open $reports/eco_metal_start_lengths.txt w]
dict for {name net} $touched_nets {
  set wire [$net getWire]
  puts $lengths [format "%s %.1f" $name [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDefUnits])}]]
}
close $lengths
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
