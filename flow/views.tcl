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
source $platform/setRC.tcl
extract_corners $results/views_$view_corner.spef [lindex [split $view_corner _] 0]

write_timing_model -library_name flu_lane_$view_corner $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
