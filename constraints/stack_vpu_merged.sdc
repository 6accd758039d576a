# ============================================================================
# stack_vpu_merged.sdc : modes merged for repair
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_mode and scan_en are left free, so that repair covers the paths of
# func, capture and shift at once. The reset ports carry no input delay, so
# their paths through the synchronizers' scan bypass stay untimed here, as
# in sign-off, where scan_mode closes the bypass in func and the resets are
# held high in capture and shift.
# scan_en has only its early input delay here, so that repair mends its hold
# as shift times it, while its setup is timed in shift alone.

source [file join [file dirname [info script]] stack_vpu_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The kit's SDFH setup check on SI does not depend on SE, so the chain ends
# are timed in this mode too. The tester drives and reads them only in shift
# mode, so here they take only a token 100 ps of the period. Each chain
# leaves the top's last partition 600 um from its west-edge pin.
set scan_in_ports  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 100 $scan_in_ports
set_input_delay  {*}$core_outside -min 0   $scan_in_ports
set_output_delay {*}$core_outside -max 100 $scan_out_ports
set_output_delay {*}$core_outside -min 0   $scan_out_ports
set_input_delay  {*}$fabric_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0   [get_ports {scan_out[8]}]

# scan_en's hold, from each clock to that clock's flops, as in shift
set_input_delay {*}$core_outside   -min 0            [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set hclk_scan_enables [get_pins -of_objects [all_registers -clock hclk] -filter "lib_pin_name == SE"]
set core_scan_enables [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == SE"]
# each clock's flops are held from their own clock's arrival alone
set_false_path -hold -from [get_clocks core_clk] -to $hclk_scan_enables
set_false_path -hold -from [get_clocks hclk] -to $core_scan_enables
