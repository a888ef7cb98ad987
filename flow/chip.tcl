# ============================================================================
# chip.tcl : die plan shared by the lane and the top
# ============================================================================

# The die is 3:2, with three lanes in its south row, a band of top logic
# across the middle, and its north-east corner given to the texture unit.
set die_aspect      [expr {2.0 / 3.0}]
set die_margin      20
set lane_channel    60
set band_height     300
set corner_width    0.40
set corner_height   0.50

# Electrical repair keeps every edge 10% inside the constraints' 0.6 ns
# transition limit, since the extracted wires are a little slower than the
# estimate.
set slew_margin     10
