# ============================================================================
# flat_clock.tcl : flat insertion and skew of the core clock
# ============================================================================

source scripts/flat_read.tcl

if {$mode ne "func"} {
  error "the clock is measured in func mode, not $mode"
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------
# Every flop and macro clock pin on clk, grouped by level: each lane's flops
# and tables, the top's flops and FIFO macros. A sink's arrival is the mean
# of its early and late arrival, which takes the derates out.
set groups {}
set sinks [all_registers -clock_pins -edge_triggered -clock clk]
if {[llength $sinks] == 0} {
  error "no register on clk"
}
foreach pin $sinks {
  set name  [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] \
      || abs($early) > 1e6 || abs($late) > 1e6} {
    error "no clock arrival at $name"
  }
  set macro [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros}]
  if {[regexp {^(u_lane\d+)/} $name match lane]} {
    set group ${lane}_[expr {$macro ? "tables" : "flops"}]
  } else {
    set group top_[expr {$macro ? "fifo" : "flops"}]
  }
  dict lappend groups $group [list $name $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc column {sinks index} {
  lmap sink $sinks {lindex $sink $index}
}

set expected {top_flops top_fifo}
foreach lane $lane_names {
  lappend expected ${lane}_flops ${lane}_tables
}
foreach group $expected {
  if {![dict exists $groups $group]} {
    error "no clock sink in group $group"
  }
}

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------
# The arrival at a lane's clock pin is read at the loads of its clock port
# inside the lane.
set pin_arrivals {}
foreach lane $lane_names {
  set loads [get_pins -quiet -of_objects [get_nets $lane/clk] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "no load on the clock port of $lane"
  }
  set arrivals [lmap pin $loads {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }]
  dict set pin_arrivals $lane [mean $arrivals]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set figures {}
set report [open $flat_dir/clock_$corner.rpt w]
puts $report "Flat clock arrival on clk, $corner corner (ns)\n\nInputs:\n[input_lines]\n"
puts $report [format "%-16s %6s %9s %9s %9s %9s" group pins early late mean spread]

set all_sinks {}
set lane_sinks {}
set top_sinks {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set means [column $members 3]
  set late [tcl::mathfunc::max {*}[column $members 2]]
  puts $report [format "%-16s %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $members] \
    [tcl::mathfunc::min {*}[column $members 1]] $late [mean $means] [spread $means]]
  dict set figures flat_clock_insertion_${group}_${corner}_ns $late
  set all_sinks [concat $all_sinks $members]
  if {[string match top_* $group]} {
    set top_sinks [concat $top_sinks $members]
  } else {
    set lane_sinks [concat $lane_sinks $members]
  }
}

set lane_skews {}
foreach lane $lane_names {
  set members [concat [dict get $groups ${lane}_flops] [dict get $groups ${lane}_tables]]
  set skew [spread [column $members 3]]
  lappend lane_skews $skew
  dict set figures flat_clock_skew_${lane}_${corner}_ns $skew
  dict set figures flat_clock_pin_${lane}_${corner}_ns [dict get $pin_arrivals $lane]
}

set all_means [column $all_sinks 3]
dict set figures flat_clock_insertion_${corner}_ns [tcl::mathfunc::max {*}[column $all_sinks 2]]
dict set figures flat_clock_skew_${corner}_ns [spread $all_means]
dict set figures flat_clock_lane_skew_${corner}_ns [tcl::mathfunc::max {*}$lane_skews]
dict set figures flat_clock_lane_pin_skew_${corner}_ns [spread [dict values $pin_arrivals]]
dict set figures flat_clock_top_offset_${corner}_ns \
  [expr {abs([mean [column $top_sinks 3]] - [mean [column $lane_sinks 3]])}]

puts $report "\nLane clock pins (mean arrival at the port's loads):"
dict for {lane arrival} $pin_arrivals {
  puts $report [format "  %-8s %9.3f" $lane $arrival]
}
set ranked [lsort -real -index 3 $all_sinks]
puts $report "\nEarliest sinks (early, late, mean):"
foreach sink [lrange $ranked 0 4] {
  puts $report [format "  %9.3f %9.3f %9.3f  %s" {*}[lrange $sink 1 3] [lindex $sink 0]]
}
puts $report "Latest sinks (early, late, mean):"
foreach sink [lrange $ranked end-4 end] {
  puts $report [format "  %9.3f %9.3f %9.3f  %s" {*}[lrange $sink 1 3] [lindex $sink 0]]
}
close $report

check_inputs_unchanged
set sink [open $flat_dir/clock_$corner.figures w]
dict for {name value} $figures {
  puts $sink [format "%s %.4f" $name $value]
}
close $sink
