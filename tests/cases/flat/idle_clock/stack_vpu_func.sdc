# ============================================================================
# stack_vpu_func.sdc : bad input for flat timing, a reference clock with no register
# ============================================================================
# The port delays take their reference from a virtual clock, which clocks no
# register of the top, so flat timing must stop on it.

create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]
create_clock -name idle_clk -period 909
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] stack_vpu_common.sdc]
