# ============================================================================
# power_idle.tcl : power of one routed level over the idle window
# ============================================================================

set level     $::env(POWER_LEVEL)
set level_dir $::env(POWER_LEVEL_DIR)
set lane_dir  $::env(POWER_LANE_DIR)
set dump      $::env(POWER_VCD)
set run_log   $::env(POWER_LOG)
set scope     $::env(POWER_SCOPE)
set result    $::env(POWER_RESULT)

# Pins with activity of their own, as a share of all pins, below which the
# figure is refused
set least_annotated 0.95

# A clock port must toggle within this share of twice a period per period
set clock_tolerance 0.01

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# The marks are those that the netlist run printed.
foreach path [list $run_log $dump] {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
}
set source [open $run_log]
set log_text [read $source]
close $source
if {![regexp -line {^FIGURE power_from_ns (\d+)$} $log_text match from_ns]
    || ![regexp -line {^FIGURE power_to_ns (\d+)$} $log_text match to_ns]} {
  error "$run_log holds no power marks"
}
if {$to_ns <= $from_ns} {
  error "power window from $from_ns ns to $to_ns ns has no length"
}
set window_ns [expr {$to_ns - $from_ns}]

# The dump counts time in the unit of its header.
set source [open $dump]
set header [read $source 4096]
close $source
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header match step unit]} {
  error "$dump has no time scale in its header"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin_step [expr {entier(round($from_ns / $step_ns))}]
set end_step   [expr {entier(round($to_ns / $step_ns))}]

# The power report gives a figure without a warning for a window that lies
# past the end of the dump, so the dump's first and last times must enclose
# the window.
set source [open $dump]
fconfigure $source -translation binary
set seen ""
set first_step ""
set in_header 1
while {$first_step eq ""} {
  set chunk [read $source 16777216]
  if {$chunk eq ""} {
    break
  }
  append seen $chunk
  if {$in_header} {
    set definitions_end [string first "\$enddefinitions" $seen]
    if {$definitions_end < 0} {
      set seen [string range $seen end-64 end]
      continue
    }
    set in_header 0
    set seen [string range $seen $definitions_end end]
  }
  if {![regexp {\n#(\d+)\s} $seen match first_step]} {
    set seen [string range $seen end-64 end]
  }
}
seek $source [expr {max(0, [file size $dump] - 1048576)}]
set times [regexp -all -inline -line {^#(\d+)\s*$} [read $source]]
close $source
if {$first_step eq "" || [llength $times] == 0} {
  error "$dump holds no time steps"
}
set last_step [lindex $times end]
if {$first_step > $begin_step || $last_step < $end_step} {
  error [format "the dump covers %.3f to %.3f ns, which does not enclose the window from %d to %d ns" \
    [expr {$first_step * $step_ns}] [expr {$last_step * $step_ns}] $from_ns $to_ns]
}

# ----------------------------------------------------------------------------
# Views at the typical corner
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   typ_1p20V_25C
set level_macros {
  flu_lane {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
  flu_top  {RM_IHPSG13_2P_256x32_c2_bm_bist}
}
if {![dict exists $level_macros $level]} {
  error "unknown level $level"
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach name [dict get $level_macros $level] {
  set path $platform/lib/${name}_$corner.lib
  if {![file exists $path]} {
    set path $kit/lib/${name}_$corner.lib
  }
  read_liberty $path
}
if {$level eq "flu_top"} {
  read_liberty $lane_dir/flu_lane_typ.lib
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and activity
# ----------------------------------------------------------------------------
foreach path [list $level_dir/final.v $level_dir/final.spef] {
  if {![file exists $path] || [file size $path] == 0} {
    error "missing or empty input $path"
  }
}
read_verilog $level_dir/final.v
link_design $level
read_spef $level_dir/final.spef

read_vcd -nets -scope $scope -begin_time $begin_step -end_time $end_step $dump

# ----------------------------------------------------------------------------
# Coverage of the dump
# ----------------------------------------------------------------------------
# Read before the constraints, which give every clock pin the activity of
# its clock and would hide a dump without one.
with_output_to_variable annotation {report_activity_annotation}
set pins_by_source {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line match kind count]} {
    dict set pins_by_source $kind $count
  }
}
set pins_total [tcl::mathop::+ 0 {*}[dict values $pins_by_source]]
set pins_dumped [expr {[dict exists $pins_by_source vcd] ? [dict get $pins_by_source vcd] : 0}]
if {$pins_total == 0} {
  error "activity annotation report not understood"
}
set annotated [expr {double($pins_dumped) / $pins_total}]

set clock_pins [get_pins -of_objects [get_cells -hierarchical *] -filter "is_clock"]
set clock_missing {}
set clock_running 0
foreach pin $clock_pins {
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "vcd"} {
    lappend clock_missing [get_full_name $pin]
  } elseif {$density > 0.0} {
    incr clock_running
  }
}

set port_activity {}
foreach port [get_ports *] {
  dict set port_activity [get_full_name $port] [get_property $port activity]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $::env(POWER_SDC)

# Each clock port must carry its own clock through the whole window.
set clock_lines {}
set faults {}
foreach clock [all_clocks] {
  set name   [get_full_name $clock]
  set period [get_property $clock period]
  foreach port [get_property $clock sources] {
    set port_name [get_full_name $port]
    lassign [dict get $port_activity $port_name] density duty origin
    set expected [expr {2.0 / ($period * 1e-9)}]
    if {$origin ne "vcd"} {
      lappend faults "$port_name has no activity from the dump"
    } elseif {abs($density / $expected - 1.0) > $clock_tolerance} {
      lappend faults [format "%s toggles %.4g times a second in the dump, %s at %.3f ns gives %.4g" \
        $port_name $density $name $period $expected]
    }
    lappend clock_lines [format "%s %.3f ns, %.0f cycles in the window" $name $period [expr {$window_ns / $period}]]
  }
}
if {[llength $clock_missing] > 0} {
  lappend faults [format "%d of %d clock pins have no activity from the dump, first %s" \
    [llength $clock_missing] [llength $clock_pins] [lindex $clock_missing 0]]
}
if {$annotated < $least_annotated} {
  lappend faults [format "%d of %d pins annotated from the dump (%.1f%%), less than %.0f%%" \
    $pins_dumped $pins_total [expr {100.0 * $annotated}] [expr {100.0 * $least_annotated}]]
}
if {[llength $faults] > 0} {
  error "power $level: [join $faults {; }]"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Groups of the report in watts: internal, switching, leakage and total
with_output_to_variable report {report_power -digits 5}
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         match group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
if {![dict exists $groups Total]} {
  error "power report not understood"
}
lassign [dict get $groups Total] internal switching leakage total

# The top counts each lane at the lane's own figure, so the lanes' power in
# this session, their outputs' switching into the top's wires, is taken out.
set blocks [get_cells -quiet * -filter "ref_name == flu_lane"]
set blocks_w 0.0
if {[llength $blocks] > 0} {
  with_output_to_variable block_report {report_power -instances $blocks -digits 5}
  set blocks_read 0
  foreach line [split $block_report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line match b_internal b_switching b_leakage b_total name]
        && [string is double -strict $b_total]} {
      set blocks_w [expr {$blocks_w + $b_total}]
      incr blocks_read
    }
  }
  if {$blocks_read != [llength $blocks]} {
    error "power report of the lanes not understood"
  }
}
set own_mw [expr {1e3 * ($total - $blocks_w)}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set lines [list \
  [format "window %d to %d ns, %d ns" $from_ns $to_ns $window_ns] \
  {*}$clock_lines \
  [format "%d of %d pins annotated from the dump (%.1f%%)" $pins_dumped $pins_total [expr {100.0 * $annotated}]] \
  [format "%d clock pins, %d running and %d stopped" [llength $clock_pins] $clock_running \
    [expr {[llength $clock_pins] - $clock_running}]] \
  [format "internal %.3f, switching %.3f, leakage %.4f mW" \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]] \
  [format "sequential %.3f, combinational %.3f, clock %.3f, macro %.3f mW" \
    {*}[lmap group {Sequential Combinational Clock Macro} {expr {1e3 * [lindex [dict get $groups $group] 3]}}]]]
if {[llength $blocks] > 0} {
  lappend lines [format "%d lanes as blocks, %.4f mW at their pins left out" [llength $blocks] [expr {1e3 * $blocks_w}]]
}
lappend lines [format "power %.3f mW" $own_mw]

set sink [open $result w]
puts $sink [list level $level from_ns $from_ns to_ns $to_ns power_mw $own_mw]
close $sink
foreach line $lines {
  puts "power-idle $level: $line"
}

# The unit as sign-off counts it: the top's own power and each lane at the
# lane's own figure, which must come from the same window
if {[llength $blocks] > 0} {
  set lane_result $::env(POWER_LANE_RESULT)
  if {![file exists $lane_result]} {
    error "no lane figure in $lane_result"
  }
  set source [open $lane_result]
  set lane [read $source]
  close $source
  if {[dict get $lane from_ns] != $from_ns || [dict get $lane to_ns] != $to_ns} {
    error "the lane's figure in $lane_result comes from another window"
  }
  set lane_mw [dict get $lane power_mw]
  puts [format "power-idle unit: %.3f mW, the top's own %.3f mW and %d lanes at %.3f mW, over %d ns" \
    [expr {$own_mw + [llength $blocks] * $lane_mw}] $own_mw [llength $blocks] $lane_mw $window_ns]
}
