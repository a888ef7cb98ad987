# ============================================================================
# transitions_flow.tcl : the flow's transitions on a routed level
# ============================================================================
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source [file dirname [info script]]/transitions_report.tcl

# Routed level at the slow corner, constraints as the flow reads them
open_stage_corners final {slow}
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $results/final_slow.spef

# Tables
write_transitions $::env(TRANSITION_FILE)
if {[info exists ::env(TRANSITION_PINS)] && $::env(TRANSITION_PINS) ne ""} {
  set nets [write_nets $::env(TRANSITION_FILE) [read_names $::env(TRANSITION_PINS)]]
  write_wires $::env(TRANSITION_FILE) $nets
}
