# ============================================================================
# flu_lane.sdc : timing constraints of the lighting lane
# ============================================================================

# The mode comes from SIGNOFF_MODE (func or shift). The flow reads func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "flu_lane.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set core_period 6.66
} else {
    set core_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# The lane has no scan_mode port. scan_en alone is held, off in func and
# shifting in shift, so each mode times only the paths that it uses.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit
# A slow edge into a long wire is timed later by the extracted sign-off run
# than by the layout's estimate, so every stage is held to 0.6 ns, in both
# modes, and layout repairs such edges where they arise.
set_max_transition 0.6 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane port is flop to flop across the lane edge in one cycle. Of the
# 6.46 ns left by the setup uncertainty, the top takes 5.0 ns of the links
# for its flop, the route of 1.6 to 1.7 mm between a lane's pins and the
# top's band, the derate on the clock that the two flops do not share and
# the skew between the lanes and the top. The lane keeps 1.46 ns for its port
# buffer, the wire to its edge flop and the setup. The reset reaches every
# spare flop of the lane as well, so it splits the cycle 3.5 ns to 2.96 ns.
# For hold the top delivers inputs no earlier than 0.2 ns after the mean
# clock arrival, with hold cells in the band where needed.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

if {$mode eq "func"} {
    set input_min  0.2
    set input_max  3.5
    set link_max   5.0
    set output_max 5.0
} else {
    set input_min  0.0
    set input_max  10.0
    set link_max   10.0
    set output_max 10.0
}

set lane_in [all_inputs -no_clocks]
set link_in [get_ports {bc_* frag_* cfg_*}]
set_input_delay  {*}$core -min $input_min  $lane_in
set_input_delay  {*}$core -max $input_max  $lane_in
set_input_delay  {*}$core -max $link_max   $link_in
set_output_delay {*}$core -min 0.0         [all_outputs]
set_output_delay {*}$core -max $output_max [all_outputs]
