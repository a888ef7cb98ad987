# ============================================================================
# views.tcl : abstract and timing view of the routed lane
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# One corner a session, so that every view keeps its own corner's delays.
# The macros' fast corner is characterized at -55 C, the cells' at -40 C.
set view_corner  $::env(VIEW_CORNER)
set cell_liberty $platform/lib/sg13g2_stdcell_$view_corner.lib
set sram_corner  [string map {m40C m55C} $view_corner]

open_stage final

# The view is written without the ports' driving cells, which would be
# counted into every arc and hide hold at the top.
set source [open $::env(SDC_FILE)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set filtered $reports/views_$view_corner.sdc
set sink [open $filtered w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink
set ::clock_tree_built 1
read_sdc $filtered
set_propagated_clock [all_clocks]
set_parasitic_rc
extract_corners $results/views_$view_corner.spef [lindex [split $view_corner _] 0]

write_timing_model -library_name flu_lane_$view_corner $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ----------------------------------------------------------------------------
# Sink latency
# ----------------------------------------------------------------------------
# The view's clock-tree delays give the earliest and latest sink. The top's
# tree is balanced against the mean sink instead, so the mean, earliest and
# latest latency from the clock port are written beside the view. Each
# sink's latency is the mean of its early and late arrival, and the mean
# late arrival is written too.
set latencies {}
set late_latencies {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend latencies [expr {($early + $late) / 2.0}]
  lappend late_latencies $late
}
if {[llength $latencies] == 0} {
  error "no clock sink in the lane"
}
set record [open [file rootname $::env(VIEW_LIB)].latency w]
puts $record [format "sinks %d" [llength $latencies]]
puts $record [format "mean  %.4f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $record [format "min   %.4f" [tcl::mathfunc::min {*}$latencies]]
puts $record [format "max   %.4f" [tcl::mathfunc::max {*}$latencies]]
puts $record [format "late  %.4f" [expr {[tcl::mathop::+ {*}$late_latencies] / [llength $late_latencies]}]]
close $record
