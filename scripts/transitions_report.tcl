# ============================================================================
# transitions_report.tcl : transition tables that both timers write
# ============================================================================

# Every pin with a transition limit, worst slack first, as lines of pin,
# limit, transition and slack in ns
proc write_transitions {path} {
  with_output_to_variable text {
    report_check_types -max_slew -max_count 100000000 -no_line_splits -digits 6
  }
  set output [open $path w]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} $line match pin limit slew slack]} {
      puts $output "slew $pin $limit $slew $slack"
      incr count
    }
  }
  close $output
  if {$count == 0} {
    error "no pin has a transition limit"
  }
  puts "Transitions: $count pins written to $path"
}

proc read_names {path} {
  set source [open $path]
  set names {}
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $source
  return $names
}

# The net on a pin or port. A port's net is looked up by the port's name,
# because not every timer gives the nets of a port.
proc net_named {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return [get_nets -of_objects $pin]
  }
  set net [get_nets -quiet $name]
  if {[llength [get_ports -quiet $name]] != 1 || [llength $net] != 1
      || $name ni [lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]} {
    error "no single pin or port named $name, or no net of its name on it"
  }
  return $net
}

# The net of each named pin, and every pin on that net with its role, cell,
# pin capacitance (pF) and transition (ns). The nets' names are returned.
proc write_nets {path names} {
  set output [open $path a]
  set nets {}
  foreach name $names {
    set net [net_named $name]
    set net_name [get_full_name $net]
    puts $output "net $name $net_name"
    lappend nets $net_name
    foreach pin [get_pins -of_objects $net] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set library_pin [lindex [get_lib_pins -quiet */$cell/[get_property $pin lib_pin_name]] 0]
      if {$library_pin eq ""} {
        error "no Liberty pin for [get_full_name $pin] ($cell)"
      }
      set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
      puts $output [format "pin %s %s %s %s %.6f %.6f" $net_name [get_full_name $pin] $role $cell \
        [get_property $library_pin capacitance] [get_property $pin slew_max]]
    }
    foreach port [get_ports -quiet -of_objects $net] {
      set role [expr {[get_property $port direction] eq "input" ? "driver" : "load"}]
      puts $output [format "pin %s %s %s port 0 %.6f" $net_name [get_full_name $port] $role \
        [get_property $port slew_max]]
    }
  }
  close $output
  return [lsort -unique $nets]
}

# Routed wire length by layer and via count by cut layer of each net, from
# the database's wire paths. A segment's shape runs half its width past
# each end, so the width is taken off its length.
proc write_wires {path nets} {
  set output [open $path a]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $nets {
    set wire [[sta::sta_to_db_net [get_nets $name]] getWire]
    if {$wire eq "NULL"} {
      error "net $name has no routed wire"
    }
    set lengths [dict create]
    set vias [dict create]
    set paths [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $wire_path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          dict incr vias [cut_layer $shape]
          continue
        }
        set width  [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
      }
    }
    dict for {layer length} $lengths {
      puts $output [format "wire %s %s %.3f" $name $layer [expr {double($length) / $units}]]
    }
    dict for {layer count} $vias {
      puts $output "via $name $layer $count"
    }
  }
  close $output
}

proc cut_layer {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  error "via [$via getName] has no cut layer"
}
