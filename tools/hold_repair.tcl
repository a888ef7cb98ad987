# ============================================================================
# hold_repair.tcl : hold repair of the ends that miss
# ============================================================================

# laypnr's hold repair also pads every end that meets the margin narrowly
# (RSZ-9495). After the power recovery one end a few picoseconds short took
# 1,780 buffers at the top that way, so only the ends that miss are mended.
proc repair_missed_hold {margin} {
  repair_timing -hold -skip_pin_swap -hold_margin $margin -hold_missed_only
}
