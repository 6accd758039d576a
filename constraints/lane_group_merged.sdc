# ============================================================================
# lane_group_merged.sdc : modes merged for repair and timing views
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
# scan_mode and scan_en are left free, so that repair and the timing views
# cover the paths of func, capture and shift at once. Shift differs from
# capture only in its 100 MHz clocks, which the functional periods cover.
# scan_en has no input delay in this mode: its own paths are timed in shift,
# against the shift budget.

source [file join [file dirname [info script]] lane_group_common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The kit's SDFH setup check on SI does not depend on SE, so the chain ends
# are timed in this mode too.
set scan_in_ports  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out_ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $lane_group_budget(scan_in)       $scan_in_ports
set_input_delay  {*}$core_outside -min $lane_group_budget(scan_in_min)   $scan_in_ports
set_output_delay {*}$core_outside -max $lane_group_budget(scan_out)      $scan_out_ports
set_output_delay {*}$core_outside -min $lane_group_budget(scan_out_min)  $scan_out_ports
set fabric_outside [at_mean_arrival hclk]
set_input_delay  {*}$fabric_outside -max $lane_group_budget(scan8_in)      [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min $lane_group_budget(scan8_in_min)  [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $lane_group_budget(scan8_out)     [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min $lane_group_budget(scan8_out_min) [get_ports {scan_out[8]}]
