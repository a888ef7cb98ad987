# ============================================================================
# 5_gpl.tcl : first global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage 4_scan
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# Timing-driven placement may buffer any net. A synchronizer's first stage
# must drive its second stage alone, for its settling time and for the scan
# stitching, which ends no chain on a first stage.
foreach inst [$block getInsts] {
  if {[string match "*.first_stage*" [$inst getName]]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# A constant net carries no edge in the flow's timing, so buffers that
# timing-driven placement puts on a tie's net are never repaired, and only
# sign-off sees their slow edges. Tie nets are held until the loads are
# placed and each gets a tie of its own (6_dpl.tcl).
foreach inst [$block getInsts] {
  if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_level_routing_layers
global_placement -density $place_density -timing_driven

save_stage 5_gpl
