# ============================================================================
# eco_paths.tcl : setup and hold of the paths through a metal-only edit
# ============================================================================
# Both levels are read flat at one corner, as the flat checks read them, and
# the worst setup and hold path through each output of the edit's spare
# cells is reported. A cell that is missing, an output that no constrained
# path passes, or a negative slack fails the session.

source scripts/flat_read.tcl

set tag    ${mode}_$corner
set cells  $::env(ECO_CELLS)
set report [open $flat_dir/eco_paths_$tag.rpt w]
puts $report "Paths through the edit, $mode mode, $corner corner\n\nInputs:\n[input_lines]\n"
puts $report [format "%-8s %-28s %8s  %s" check pin slack "startpoint -> endpoint"]

set top_cells [dict create]
foreach cell [get_cells *] {
  dict set top_cells [get_full_name $cell] $cell
}

set failures 0
set worst {}
foreach name $cells {
  if {![dict exists $top_cells $name]} {
    error "no cell $name in the top"
  }
  set outputs [get_pins -of_objects [dict get $top_cells $name] -filter "direction == output"]
  if {[llength $outputs] == 0} {
    error "cell $name has no output pin"
  }
  foreach pin $outputs {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        puts $report [format "%-8s %-28s %8s" $check [get_full_name $pin] "none"]
        incr failures
        continue
      }
      set path  [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      puts $report [format "%-8s %-28s %8.3f  %s -> %s" $check [get_full_name $pin] $slack $start $end]
      if {$slack < 0} {
        incr failures
      }
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
      if {$check eq "setup" && $pin eq [lindex $outputs 0] && $name eq [lindex $cells end]} {
        with_output_to_variable text [list report_checks -through $pin -path_delay max \
          -format full_clock_expanded -fields {slew cap fanout} -digits 3]
        puts $report "\nWorst setup path through [get_full_name $pin]:\n$text"
      }
    }
  }
}
check_inputs_unchanged
close $report

foreach check {setup hold} {
  if {[dict exists $worst $check]} {
    puts [format "eco paths %s %s: worst %s %.3f ns" $mode $corner $check [dict get $worst $check]]
  }
}
if {$failures > 0} {
  error "$failures paths through the edit unconstrained or negative"
}
