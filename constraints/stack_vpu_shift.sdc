# ============================================================================
# stack_vpu_shift.sdc : stack_vpu scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks come from the tester at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free in shift and timed from its port below, so that its
# paths to every scan flop's SE pin and to the lane clock gates' test enables
# are checked against the shift budget.

# The test program holds both resets high while scan_mode is high. Through
# the bypassed synchronizers either reset port would otherwise reach every
# control register's synchronous reset as data with no hold check.
set_case_analysis 1 [get_ports {core_rst_n hresetn}]

source [file join [file dirname [info script]] stack_vpu_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# core_clk chains 0 to 7
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 2000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

# hclk chain 8, through the top and the partitions
set_input_delay  {*}$fabric_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {scan_out[8]}]

# scan_en, to the SE pins and clock-gate test enables of both clocks' flops,
# here and in the partitions. The two trees differ in insertion delay, so
# scan_en is timed against the clock of each flop that it reaches.
set_input_delay  {*}$core_outside   -max 2000            [get_ports scan_en]
set_input_delay  {*}$core_outside   -min 0               [get_ports scan_en]
set_input_delay  {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric_outside -min 0    -add_delay [get_ports scan_en]

# The two trees arrive at different times, so scan_en timed from one clock's
# arrival would meet the other clock's flops with a hold margin that the
# tester never gives. Each flop's hold is checked from its own clock alone.
set hclk_scan_enables [get_pins -of_objects [all_registers -clock hclk] -filter "lib_pin_name == SE"]
set core_scan_enables [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == SE"]
set_false_path -hold -from [get_clocks core_clk] -to $hclk_scan_enables
set_false_path -hold -from [get_clocks hclk] -to $core_scan_enables
