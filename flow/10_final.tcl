# ============================================================================
# 10_final.tcl : final database, parasitics and reports
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

open_stage_corners 9_eco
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
detailed_route -check_only -output_drc $reports/10_final_drc.rpt
check_antennas -report_file $reports/10_final_antennas.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_corners $results/final.spef {slow fast}

report_stage 10_final
report_clock_sinks $reports/10_final_clock.txt [macro_clock_pins] $cts_max_insertion
report_clock_skew -digits 3 > $reports/10_final_skew.txt
