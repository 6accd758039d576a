# ============================================================================
# stack_vpu_common.sdc : bad input for flat timing, a reference clock with no register
# ============================================================================

set idle_outside [at_mean_arrival idle_clk]
set_input_delay  {*}$idle_outside -max 300 [get_ports op_valid]
set_input_delay  {*}$idle_outside -min 0   [get_ports op_valid]
