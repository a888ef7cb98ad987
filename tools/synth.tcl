# ============================================================================
# synth.tcl : gatesyn script for one level
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the make include
# ----------------------------------------------------------------------------
set top        $env(SYNTH_TOP)
set netlist    $env(SYNTH_NETLIST)
set report_dir $env(SYNTH_REPORTS)
set stage_dir  $env(SYNTH_STAGES)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, because the first library sets the units.
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef -tech $env(SYNTH_TECH_LEF)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options [list -top $top]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
# The spare clusters stay modules of their own, so that each is kept whole
# and the level's logic is built as it would be without them.
set_keep_hierarchy flu_spare_cluster
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Registers pair by name with the RTL, and none holds its complement, so that
# the sign-off structure check and the equivalence checker can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $stage_dir

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
report_results                > $report_dir/synth_results.txt
report_cell_usage             > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 20  > $report_dir/synth_paths.txt
write_register_record $report_dir/synth_registers.tsv

write_netlist $netlist
