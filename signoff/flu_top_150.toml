# ============================================================================
# flu_top_150.toml : sign-off of the top, 150 MHz grade
# ============================================================================
include = "signoff/flu_top_150.limits.toml"
design  = "designs/flu_top.json"

# Every tool's time-out is stretched for the die's size.
patience = 3

# The lane is the one that its own run of the grade signed off.
[vars]
lane = "build/flu_lane"
top  = "build/flu_top"

[files]
synth = "$top/1_synth.v"
def   = "$top/final.def"
gds   = "$top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/flu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flu_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Fragment FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Lane tables
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = "tb/flu_table_models.v"

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/flu_table_models.v"

# Hardened lane
[[macro]]
name = "flu_lane"
lef  = "$lane/flu_lane.lef"
gds  = "$lane/final.gds"
lib  = { slow = "$lane/flu_lane_slow.lib", typical = "$lane/flu_lane_typ.lib", fast = "$lane/flu_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Clock crossings and resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

# scan_mode bypasses both reset synchronizers, so in shift the reset ports
# reach every asynchronous reset pin directly.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset ports drive the asynchronous resets directly and are held inactive by the tester while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.access_pending", "u_config.acknowledge", "u_apb.core_reset_flag"]
reason = "the request, the pending access, the acknowledge and the core reset flag of the register access each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.hold_addr", "u_apb.hold_wdata", "u_apb.hold_write"]
reason = "held stable while the request is high, and copied by the core on the edge at which it takes the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.read_data", "u_config.error"]
reason = "set when the core decodes the access and stable until it takes the next, and taken one pclk cycle after the synchronized acknowledge is seen low"

# The flag must be set by a core reset pulse of any length, so its set pin
# takes the core reset directly. It is read only through the synchronizers
# above, in both domains.
[[crossing]]
scheme = "other"
from   = ["u_core_reset_sync.second_stage"]
to     = ["u_apb.core_reset_flag"]
reason = "the core reset sets the flag asynchronously, and the flag is read only through two-flop synchronizers"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is a word, so the byte address bits are ignored as specified"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_mode = 0, scan_en = 0 }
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

# The traffic power of the 140 MHz part is the ceiling. Release 1.3's unit
# measured 313.07 mW on the same window: its top's own 37.446 mW and four
# lanes at 68.906 mW.
[[goal]]
figure = "power_mw"
max    = 313.0

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra rules run on one core over the whole die, and a release of
# over 10,000 cells leaves them out too.
[decks]
extra_rules = false
