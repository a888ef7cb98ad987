# ============================================================================
# handoff_level.tcl : power netlist and typical parasitics of a level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_liberty_only
read_db $::env(ROUTED_DIR)/final.odb

write_verilog -include_pwr_gnd $::env(POWER_NETLIST)

# ----------------------------------------------------------------------------
# Typical parasitics
# ----------------------------------------------------------------------------
# The routed level keeps the nominal extraction beside its slow and fast
# copies. The typical copy is scaled from it as the flow scales the others.
set source [open $::env(ROUTED_DIR)/final.spef]
set text [read $source]
close $source
if {![regexp {\*C_UNIT 1 PF} $text]} {
  error "$::env(ROUTED_DIR)/final.spef has no nominal capacitance unit"
}
set sink [open $::env(TYPICAL_SPEF) w]
puts -nonewline $sink [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $rc_scale typ] PF"]
close $sink
