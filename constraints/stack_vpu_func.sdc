# ============================================================================
# stack_vpu_func.sdc : stack_vpu functional mode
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
# functional use: reset synchronizers in circuit
set_case_analysis 0 [get_ports scan_mode]
# functional use: flops take D, lane clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# hresetn changes up to 1100 ps after hclk, the AHB ports' budget
set fabric_reset_input 1100

source [file join [file dirname [info script]] stack_vpu_common.sdc]

# ----------------------------------------------------------------------------
# Fabric reset release
# ----------------------------------------------------------------------------
# The bus releases hresetn synchronously to hclk, and u_hrst_release lets the
# AHB slave out of reset at the next edge, so hresetn is timed from hclk with
# the AHB ports' budget. Its asynchronous fall keeps the bounds of the common
# file, which count from this delay.
set_input_delay {*}$fabric_outside -max $fabric_reset_input [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0                   [get_ports hresetn]

# The release changes neither ahb_hreadyout nor ahb_hresp: the slave shows
# ready and OKAY until u_hrst_release lets it go at the next hclk edge, which
# an assertion of the top checks at every release in the bench.
set_false_path -setup -rise_from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]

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
