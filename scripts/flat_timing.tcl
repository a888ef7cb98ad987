# ============================================================================
# flat_timing.tcl : flat setup and hold at one corner and mode
# ============================================================================

source scripts/flat_read.tcl

set tag    ${mode}_$corner
set report [open $flat_dir/timing_$tag.rpt w]
puts $report "Flat timing, $mode mode, $corner corner\n\nInputs:\n[input_lines]\n"

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  format "%8.3f  %s -> %s" [get_property $path slack] $start $end
}

proc level_of {name} {
  if {[regexp {^(u_lane\d+)/} $name match lane]} {
    return $lane
  }
  return top
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set figures {}
foreach {check delay} {setup max hold min} {
  dict set figures flat_${check}_wns_${tag}_ns [sta::worst_slack -$delay]
  dict set figures flat_${check}_tns_${tag}_ns [sta::total_negative_slack -$delay]

  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no constrained $check path"
  }
  puts $report "Worst $check paths (slack ns, startpoint -> endpoint):"
  foreach path [lrange $paths 0 9] {
    puts $report [path_line $path]
  }
  puts $report ""
}

# ----------------------------------------------------------------------------
# Paths across a lane boundary
# ----------------------------------------------------------------------------
# Every path through a pin of a lane instance crosses its boundary, into the
# lane or out of it.
foreach {check delay} {setup max hold min} {
  set boundary [get_pins -of_objects $lanes]
  set paths [find_timing_paths -through $boundary -path_delay $delay -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path crosses a lane boundary"
  }
  dict set figures flat_crossing_${check}_wns_${tag}_ns [get_property [lindex $paths 0] slack]

  puts $report "Worst $check paths across a lane boundary:"
  foreach path [lrange $paths 0 9] {
    puts $report [path_line $path]
  }
  puts $report "\nWorst $check path into and out of each lane:"
  foreach lane $lanes {
    foreach direction {input output} {
      set pins [get_pins -quiet -of_objects $lane -filter "direction == $direction"]
      set worst [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $worst] == 0} {
        puts $report [format "  %-8s %-7s no constrained path" [get_full_name $lane] $direction]
        continue
      }
      set path [lindex $worst 0]
      set from [level_of [get_full_name [get_property $path startpoint]]]
      set to   [level_of [get_full_name [get_property $path endpoint]]]
      puts $report [format "  %-8s %-7s %-16s %s" [get_full_name $lane] $direction "$from -> $to" \
        [path_line $path]]
    }
  }

  # The links alone, without the scan ports that pass through the lanes
  set links [get_pins -of_objects $lanes -filter "name !~ scan_*"]
  set paths [find_timing_paths -through $links -path_delay $delay -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path crosses a lane link"
  }
  dict set figures flat_link_${check}_wns_${tag}_ns [get_property [lindex $paths 0] slack]
  puts $report "\nWorst $check paths across a lane link:"
  foreach path [lrange $paths 0 9] {
    puts $report [path_line $path]
  }
  puts $report ""
  with_output_to_variable text [list report_checks -through $boundary -path_delay $delay \
    -fields {slew cap fanout} -digits 3]
  puts $report $text
}
close $report

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
check_inputs_unchanged
set sink [open $flat_dir/timing_$tag.figures w]
dict for {name value} $figures {
  puts $sink [format "%s %.4f" $name $value]
}
close $sink
