# ============================================================================
# eco_final.tcl : final database and reports of the edited top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners eco_slew
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
check_antennas -report_file $reports/eco_final_antennas.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_corners $results/final.spef {slow fast}

report_stage eco_final
set shift_hold [shift_hold_slack 0.0]
set violations 0
set drc [open $reports/eco_final_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set metrics [open $reports/eco_final_metrics.txt a]
foreach scene {slow fast} {
  puts $metrics [format "shift_hold_%s_ns %.3f" $scene [dict get $shift_hold $scene]]
}
puts $metrics [format "router_violations %d" $violations]
close $metrics
report_clock_sinks $reports/eco_final_clock.txt [macro_clock_pins] $cts_max_insertion
report_clock_skew -digits 3 > $reports/eco_final_skew.txt
