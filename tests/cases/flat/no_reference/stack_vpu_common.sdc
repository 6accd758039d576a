# ============================================================================
# stack_vpu_common.sdc : bad input for flat timing, port delays with no reference
# ============================================================================

set_input_delay  -clock core_clk -max 300 [get_ports op_valid]
set_input_delay  -clock core_clk -min 0   [get_ports op_valid]
