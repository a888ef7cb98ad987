# ============================================================================
# flow_endpoints.tcl : the flow's slack at every timed endpoint
# ============================================================================
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners final
set ::clock_tree_built 1
read_constraints
foreach scene {slow fast} {
  read_spef -corner $scene $results/final_$scene.spef
}

# One line an endpoint: check, corner, endpoint and slack, worst first
set output [open $::env(ENDPOINTS_FILE) w]
foreach {check delay} {setup max hold min} {
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 5000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [$path pin]]
      puts $output [format "%s %s %s %.4f" $check $scene $pin [expr {[$path slack] * 1e9}]]
    }
  }
}
close $output
