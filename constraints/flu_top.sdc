# ============================================================================
# flu_top.sdc : timing constraints of the lighting unit top
# ============================================================================

# The mode comes from SIGNOFF_MODE (func or shift). The flow reads func.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "flu_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set core_period 6.66
    set apb_period  20.0
} else {
    set core_period 40.0
    set apb_period  40.0
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period $apb_period [get_ports pclk]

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
# Scan is switched off in func and held shifting in shift, so each mode
# times only the paths that it uses.
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_level [get_ports scan_mode]
set_case_analysis $scan_level [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

if {$mode eq "func"} {
    set fragment_budget 3.2
    set color_budget    2.9
    set apb_budget      10.0
    # Every port but the three links has half the period of its own clock:
    # the core's test controls and chains 3.33 ns, the pclk chain 10 ns.
    set core_test       [expr {$core_period / 2}]
    set apb_test        [expr {$apb_period / 2}]
} else {
    set fragment_budget 10.0
    set color_budget    10.0
    set apb_budget      10.0
    set core_test       10.0
    set apb_test        10.0
}

# Fragment link
set fragment_in [get_ports {frag_valid frag_quat[*] frag_view[*] frag_tag[*]}]
set_input_delay  {*}$core -min 0.0              $fragment_in
set_input_delay  {*}$core -max $fragment_budget $fragment_in
set_output_delay {*}$core -min 0.0              [get_ports frag_ready]
set_output_delay {*}$core -max $fragment_budget [get_ports frag_ready]

# Color link
set color_out [get_ports {color_valid color_rgb[*] color_tag[*]}]
set_input_delay  {*}$core -min 0.0           [get_ports color_ready]
set_input_delay  {*}$core -max $color_budget [get_ports color_ready]
set_output_delay {*}$core -min 0.0           $color_out
set_output_delay {*}$core -max $color_budget $color_out

# APB
set apb_in  [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay  {*}$apb -min 0.0         $apb_in
set_input_delay  {*}$apb -max $apb_budget $apb_in
set_output_delay {*}$apb -min 0.0         $apb_out
set_output_delay {*}$apb -max $apb_budget $apb_out

# Test controls
set_input_delay  {*}$core -min 0.0        [get_ports {scan_mode scan_en}]
set_input_delay  {*}$core -max $core_test [get_ports {scan_mode scan_en}]

# Scan chains: 21 on clk (16 in the lanes, 5 in the top), the last on pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$core -min 0.0        $core_scan_in
set_input_delay  {*}$core -max $core_test $core_scan_in
set_output_delay {*}$core -min 0.0        $core_scan_out
set_output_delay {*}$core -max $core_test $core_scan_out
set_input_delay  {*}$apb  -min 0.0        [get_ports {scan_in[21]}]
set_input_delay  {*}$apb  -max $apb_test  [get_ports {scan_in[21]}]
set_output_delay {*}$apb  -min 0.0        [get_ports {scan_out[21]}]
set_output_delay {*}$apb  -max $apb_test  [get_ports {scan_out[21]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and released through a
# synchronizer in their own domain, so they are bounded rather than timed
# against a clock, and have no hold check.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# APB clock crossing
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. The request, the pending access, the
# acknowledge and the core reset flag pass two-flop synchronizers, and the
# address, data and read data are held stable by the handshake, so every path
# between the clocks is bounded below one core period and has no hold check.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
