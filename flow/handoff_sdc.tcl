# ============================================================================
# handoff_sdc.tcl : resolved constraints of one mode of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# The slow and fast corners are read together, as in the flow's late
# stages, so that the port budgets take the same reference register.
read_corner_views
read_db $::env(ROUTED_DIR)/final.odb
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
# The written file holds every delay as a number and its reference register
# by name, so it needs neither sign-off's arrival procedures nor the source
# file.
if {$::env(RESOLVED_SDC) ne ""} {
  write_sdc $::env(RESOLVED_SDC)
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# A session on the written file must time the layout as this one does, on
# the port paths above all, whose reference registers the arrival
# procedures chose.
set sink [open $::env(SLACK_FILE) w]
foreach scene {slow fast} {
  puts $sink [format "%-4s %-15s %8.4f" $scene setup_ns [sta::worst_slack -max -scene $scene]]
  puts $sink [format "%-4s %-15s %8.4f" $scene tns_ns [sta::total_negative_slack -max -scene $scene]]
  puts $sink [format "%-4s %-15s %8.4f" $scene hold_ns [sta::worst_slack -min -scene $scene]]
  foreach side {max min} {
    set options [list -path_delay $side -scene $scene -group_path_count 100 -sort_by_slack]
    set port_paths [dict create \
      inputs  [find_timing_paths -from [all_inputs] {*}$options] \
      outputs [find_timing_paths -to [all_outputs] {*}$options]]
    dict for {ports paths} $port_paths {
      if {[llength $paths] == 0} {
        error "no $side path at the $ports in the $scene corner"
      }
      puts $sink [format "%-4s %-15s %8.4f" $scene ${ports}_${side}_ns [get_property [lindex $paths 0] slack]]
    }
  }
}
close $sink
