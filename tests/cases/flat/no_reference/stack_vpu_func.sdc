# ============================================================================
# stack_vpu_func.sdc : bad input for flat timing, port delays with no reference
# ============================================================================
# The port delays count from the clock port, not from the top's registers,
# so flat timing must fail this mode for taking no port reference.

create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] stack_vpu_common.sdc]
