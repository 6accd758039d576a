# ============================================================================
# lane_group_common.sdc : lane_group constraints shared by every mode
# ============================================================================

source [file join [file dirname [info script]] lane_group_budgets.tcl]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's SRAMs have a typical view only, so their arcs carry 10% both ways
# and their setup and hold checks are raised by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# operation inputs, north edge
set op_inputs [get_ports {op_valid op_data[*] op_flush_done}]
set_input_delay  {*}$core_outside -max $lane_group_budget(op_in)     $op_inputs
set_input_delay  {*}$core_outside -min $lane_group_budget(op_in_min) $op_inputs

# x fill, north edge
set fill_x_inputs [get_ports {fill_x_valid fill_x_addr[*] fill_x_data[*] fill_x_done}]
set_input_delay  {*}$core_outside -max $lane_group_budget(fill_x)     $fill_x_inputs
set_input_delay  {*}$core_outside -min $lane_group_budget(fill_x_min) $fill_x_inputs

# matrix pair fill, north edge
set fill_pair_inputs [get_ports {fill_pair_valid fill_pair_bank fill_pair_addr[*] fill_pair_data[*]}]
set_input_delay  {*}$core_outside -max $lane_group_budget(fill_pair)     $fill_pair_inputs
set_input_delay  {*}$core_outside -min $lane_group_budget(fill_pair_min) $fill_pair_inputs

# bank and count fill control, north edge
set fill_control_inputs [get_ports {fill_bank_done[*] fill_count_valid fill_count_data[*]}]
set_input_delay  {*}$core_outside -max $lane_group_budget(fill_ctl)     $fill_control_inputs
set_input_delay  {*}$core_outside -min $lane_group_budget(fill_ctl_min) $fill_control_inputs

# credits, releases and counter pulses, north edge
set north_outputs [get_ports {op_free op_busy op_retire[*] op_row[*] fill_x_wait[*] fill_bank_release[*] fill_count_credit[*] fill_count_free[*]}]
set_output_delay {*}$core_outside -max $lane_group_budget(north_out) $north_outputs
set_output_delay {*}$core_outside -min $lane_group_budget(north_out_min) $north_outputs

# grants and eviction reads, south edge
set south_inputs [get_ports {wb_grant_valid[*] wb_grant_slot[*] wb_evict_valid wb_evict_slot[*]}]
set_input_delay  {*}$core_outside -max $lane_group_budget(south_in) $south_inputs
set_input_delay  {*}$core_outside -min $lane_group_budget(south_in_min) $south_inputs

# requests, eviction data and flush status, south edge
set south_outputs [get_ports {wb_req_valid[*] wb_req_line[*] wb_evict_data[*] wb_flush_idle[*]}]
set_output_delay {*}$core_outside -max $lane_group_budget(south_out) $south_outputs
set_output_delay {*}$core_outside -min $lane_group_budget(south_out_min) $south_outputs

# The synchronized core reset is registered on entry, so it is timed as a
# core_clk input with its hold check in every mode.
set_input_delay  {*}$core_outside -max $lane_group_budget(reset_in) [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min $lane_group_budget(reset_in_min) [get_ports core_rst_n]
