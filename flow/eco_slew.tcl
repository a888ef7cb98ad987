# ============================================================================
# eco_slew.tcl : listed transition pins mended on the routed top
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
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Sign-off's parasitics
# ----------------------------------------------------------------------------
# The platform's correlation values leave 2 ohms a cut in the database, and
# sign-off extracts with the kit's own cut resistances, ten times that. The
# edit is judged with the kit's values from the technology LEF, so that each
# pin reads here as sign-off reads it.
set source [open $tech_lef]
set lef [read $source]
close $source
set cut_ohms {}
set layer_name ""
set layer_type ""
foreach line [split $lef "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line match layer_name]} {
    set layer_type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line match layer_type]} {
  } elseif {$layer_type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line match ohms]} {
    dict set cut_ohms $layer_name $ohms
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line match name] && $name eq $layer_name} {
    set layer_name ""
    set layer_type ""
  }
}
if {[dict size $cut_ohms] == 0} {
  error "no cut layer resistance in $tech_lef"
}
dict for {name ohms} $cut_ohms {
  set layer [$tech findLayer $name]
  puts [format "ECO: cut %-8s %6.2f ohm in the database, %6.2f in the kit" $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
}

set slew_limit  0.6
set slew_margin 0.05
set slew_aim    [expr {$slew_limit - $slew_margin}]

# ----------------------------------------------------------------------------
# Listed pins
# ----------------------------------------------------------------------------
set source [open $::env(ECO_PINS)]
set pins {}
foreach line [split [read $source] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex $line 0]
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "listed pin $name has no cell in the start"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "listed pin $name has no net in the start"
  }
  dict set pins $name [list $iterm [lindex $line 2]]
}
close $source
if {[dict size $pins] == 0} {
  error "$::env(ECO_PINS) lists no pin"
}

# Wire length by layer and cut count by cut layer of one net
proc wire_figures {net} {
  global dbu
  set lengths {}
  set cuts {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $cuts]
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr cuts [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    set length [expr {(max($dx, $dy) - min($dx, $dy)) / double($dbu)}]
    set layer  [[$shape getTechLayer] getName]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
  }
  return [list $lengths $cuts]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slew_at {iterm} {
  set pin [get_pins [iterm_name $iterm]]
  return [expr {max([get_property $pin slew_max], 0.0)}]
}

# One line of figures for a listed pin's net, at the slow corner
proc net_record {name iterm} {
  set net    [$iterm getNet]
  set driver [net_driver $net]
  lassign [wire_figures $net] lengths cuts
  set total 0.0
  set layers {}
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    lappend layers [format "%s %.1f" $layer $length]
  }
  set vias {}
  set count 0
  dict for {pair number} $cuts {
    incr count $number
    lappend vias "$pair $number"
  }
  with_output_to_variable text [list report_net -digits 4 [$net getName]]
  if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text match low high]} {
    error "no capacitance of net [$net getName] in:\n$text"
  }
  return [list net [$net getName] driver [iterm_name $driver] \
    cell [[[$driver getInst] getMaster] getName] length $total layers [join $layers ", "] \
    cuts $count via_list [join $vias ", "] \
    cap_pf [format %.4f [expr {$high eq "" ? $low : max($low, $high)}]] \
    driver_slew [format %.4f [slew_at $driver]] pin_slew [format %.4f [slew_at $iterm]]]
}

proc write_record {channel label record} {
  puts $channel [format "%-7s %-18s %-12s %-15s %7.1f %3d %8s %7s %7s  %s  (%s)" $label \
    [dict get $record net] [dict get $record driver] [dict get $record cell] [dict get $record length] \
    [dict get $record cuts] [dict get $record cap_pf] [dict get $record driver_slew] \
    [dict get $record pin_slew] [dict get $record layers] [dict get $record via_list]]
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the start is measured in a
# session of its own (ECO_MEASURE set), which writes the record and stops.
if {[info exists ::env(ECO_MEASURE)]} {
  extract_corners $results/eco_slew_start.spef {slow fast}
  set record [open $::env(ECO_MEASURE) w]
  dict for {name entry} $pins {
    lassign $entry iterm signoff_slew
    set before [net_record $name $iterm]
    write_record $record start $before
    puts [format "ECO: %s reads %s ns here (sign-off %s), net %s of %.1f um with %d cuts" $name \
      [dict get $before pin_slew] $signoff_slew [dict get $before net] [dict get $before length] [dict get $before cuts]]
  }
  close $record
  exit
}

set edit_nets {}
dict for {name entry} $pins {
  lassign $entry iterm signoff_slew
  set net [$iterm getNet]
  set clock_pins [lmap term [$net getITerms] {expr {[[$term getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]}}]
  if {[$net getSigType] eq "CLOCK" || [llength $clock_pins] > 0} {
    error "listed pin $name is on the clock net [$net getName], which the edit leaves alone"
  }
  dict set edit_nets [$net getName] $net
}

# ----------------------------------------------------------------------------
# Base layers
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
set base_before [base_layers]

# ----------------------------------------------------------------------------
# Reroute on the thick layers
# ----------------------------------------------------------------------------
# Each listed net runs in the band or the corridor, where the top may route
# on TopMetal1 and TopMetal2 above the lanes. There a wire has about a
# fortieth of Metal2 to Metal5's resistance and needs two via stacks, not one
# cut every 10 um. Ways into the pins may still use the lower layers.
#
# The router moves other nets' wires to make way, even those it must not
# route. So the listed nets are routed in a session of its own (ECO_SCRATCH
# set), in which every other net with wire is made special, so that its
# wires stand as fixed as the supply straps. That session writes
# the new wires of the listed nets and stops, and the edit copies them into
# the start, where nothing else moves.
set upper_layers TopMetal1-TopMetal2

proc wire_ops {net} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
      8 { lappend ops [list rect {*}[$decoder getRect]] }
      9 { lappend ops [list iterm [iterm_name [$decoder getITerm]]] }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      11 { error "net [$net getName] has a non-default rule, which the copy does not carry" }
      12 { break }
      default { error "wire opcode $op of net [$net getName] not understood" }
    }
  }
  return $ops
}

if {[info exists ::env(ECO_SCRATCH)]} {
  # Only the listed nets are routed here, so the signal layers of the whole
  # design are narrowed to the thick ones. Ways into the pins still reach
  # below them.
  lassign [split $upper_layers -] upper_bottom upper_top
  set_routing_layers -signal $upper_layers
  global_route -start_incremental
  dict for {name net} $edit_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  set fixed 0
  set boxes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $edit_nets [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    incr fixed
  }
  puts [format "ECO: %d other nets with wire made special, %d shapes" $fixed $boxes]

  detailed_route -output_drc $reports/eco_slew_scratch_drc.rpt \
    -bottom_routing_layer $upper_bottom -top_routing_layer $upper_top -verbose 1

  set sink [open $::env(ECO_SCRATCH) w]
  dict for {name net} $edit_nets {
    if {[$net getWire] eq "NULL"} {
      error "listed net $name has no wire after the route"
    }
    puts $sink [list $name [wire_ops $net]]
  }
  close $sink
  exit
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The listed nets lose their wires and take those of the scratch route.
# Points and vias are numbered afresh, so junctions are mapped.
set source [open $::env(ECO_WIRES)]
set copied [read $source]
close $source
set copied_nets {}
foreach entry [split [string trim $copied] "\n"] {
  lassign $entry name ops
  if {![dict exists $edit_nets $name]} {
    error "the scratch route holds net $name, which is not listed"
  }
  set net [dict get $edit_nets $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach op $ops {
    set args [lrange $op 1 end]
    switch [lindex $op 0] {
      path      { lassign $args layer type; $encoder newPath [$tech findLayer $layer] $type }
      junction  { lassign $args id type; $encoder newPath [dict get $ids $id] $type }
      short     { lassign $args id layer type; $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type }
      virtual   { lassign $args id layer type; $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type }
      point     { lassign $args id x y; dict set ids $id [$encoder addPoint $x $y] }
      point_ext { lassign $args id x y ext; dict set ids $id [$encoder addPoint $x $y $ext] }
      via       { lassign $args id via; dict set ids $id [$encoder addVia [$block findVia $via]] }
      tech_via  { lassign $args id via; dict set ids $id [$encoder addTechVia [$tech findVia $via]] }
      rect      { $encoder addRect {*}$args }
      iterm     {
        lassign $args pin
        set cut [string last / $pin]
        $encoder addITerm [[$block findInst [string range $pin 0 [expr {$cut - 1}]]] findITerm [string range $pin [expr {$cut + 1}] end]]
      }
      bterm     { $encoder addBTerm [$block findBTerm [lindex $args 0]] }
    }
  }
  $encoder end
  dict unset edit_nets $name
  dict set copied_nets $name $net
}
if {[dict size $edit_nets] > 0} {
  error "the scratch route holds no wire of [dict keys $edit_nets]"
}
set edit_nets $copied_nets

set base_after [base_layers]
set changed {}
dict for {name cell} $base_before {
  if {![dict exists $base_after $name] || [dict get $base_after $name] ne $cell} {
    lappend changed $name
  }
}
dict for {name cell} $base_after {
  if {![dict exists $base_before $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "the edit changed [llength $changed] cells of the base layers, such as [lrange $changed 0 4]"
}
puts "ECO: [dict size $base_before] cells unchanged in master, place, orientation and status"

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
# The database is saved ahead of extraction, which drops the router's
# patches, and removed again if the edit falls short.
save_stage eco_slew
extract_corners $results/eco_slew.spef {slow fast}

set source [open $::env(ECO_START_RECORD)]
set start_lines [read $source]
close $source
set record [open $reports/eco_slew_edit.txt w]
puts $record "# Listed pins at the slow corner with the kit's cut resistances; lengths in um, capacitance in pF,"
puts $record "# transitions in ns at the driver and at the listed pin"
puts $record [format "# %-5s %-18s %-15s %-15s %7s %3s %8s %7s %7s  %s" stage net driver cell length \
  cuts cap drv pin "layers (cut pairs)"]
puts -nonewline $record $start_lines

set missed {}
dict for {name entry} $pins {
  lassign $entry iterm signoff_slew
  set after [net_record $name $iterm]
  write_record $record edited $after
  if {[dict get $after pin_slew] > $slew_aim} {
    lappend missed [format "%s %s ns" $name [dict get $after pin_slew]]
  }
  puts [format "ECO: %s now reads %s ns, net of %.1f um with %d cuts" $name [dict get $after pin_slew] \
    [dict get $after length] [dict get $after cuts]]
}
close $record

set violators [electrical_violators -max_slew]
puts "ECO: [llength $violators] pins over the transition limit after the edit"
report_stage eco_slew

if {[llength $violators] > 0 || [llength $missed] > 0} {
  file delete $results/eco_slew.odb $results/eco_slew.def
  error "the edit falls short: [llength $violators] pins over the limit ([lrange $violators 0 9]),\
    listed pins above the aim of $slew_aim ns: $missed"
}
