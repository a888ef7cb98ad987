# ============================================================================
# flu_status_edit.sdc : synthesis bounds of the STATUS ECO's gates
# ============================================================================

# The gates lie between clk registers of the top that stand up to 1 mm
# apart, so the wires to and from them take most of the period.
create_clock -name clk -period 7.14
set_input_delay  3.0 -clock clk [all_inputs]
set_output_delay 2.4 -clock clk [all_outputs]
