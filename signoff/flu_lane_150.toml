# ============================================================================
# flu_lane_150.toml : sign-off of the lighting lane, 150 MHz grade
# ============================================================================
include = "signoff/flu_lane_150.limits.toml"
design  = "designs/flu_lane.json"

# Every tool's time-out is stretched for the die's size.
patience = 2

[vars]
lane = "build/flu_lane"

[files]
synth = "$lane/1_synth.v"
def   = "$lane/final.def"
gds   = "$lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/flu_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flu_lane.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/flu_table_models.v"

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/flu_table_models.v"

# The lane is tested inside the top's testbench, which holds the FIFO macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is flop to flop across the lane edge in one cycle. Of the 6.46 ns
# that the setup uncertainty leaves, the top takes 5.0 ns of the links and the
# lane keeps 1.46 ns. The reset is the top's registered reset, spread to
# every lane and the lane's spare flops, and splits the cycle 3.5 ns to
# 2.96 ns. The top delivers inputs at least 0.2 ns after the mean clock
# arrival, and the lane holds its outputs for the hold uncertainty.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.2, 3.5]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["bc_*", "frag_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.2, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["bc_light"]
reason = "the light number stays on the lane's ports as specified, but the lane sums its lights in any order and never reads it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is judged over the fragment traffic between the workload run's two
# marks, not over the whole run, which is mostly the table load.
[power]
from_ns = "power_from_ns"
to_ns   = "power_to_ns"

# The traffic power of the 140 MHz part is the ceiling. Release 1.3's lane
# measured 68.906 mW on the same window.
[[goal]]
figure = "power_mw"
max    = 68.9

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core over the whole die, and a release of
# over 10,000 cells leaves them out too.
[decks]
extra_rules = false
