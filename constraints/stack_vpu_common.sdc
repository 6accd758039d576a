# ============================================================================
# stack_vpu_common.sdc : stack_vpu constraints shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's SRAMs have a typical view only, so their arcs carry 10% both ways
# and their setup and hold checks are raised by 10%.
set sram_cells [get_lib_cells {*/fakeram*}]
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

# operation port, west edge
set_input_delay  {*}$core_outside -max 360 [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core_outside -max 360 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0   [get_ports op_ready]

# fill port, north edge
set_input_delay  {*}$core_outside -max 450 [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_input_delay  {*}$core_outside -min 0   [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set_output_delay {*}$core_outside -max 450 [get_ports fill_tready]
set_output_delay {*}$core_outside -min 0   [get_ports fill_tready]

# result port, south edge
set_input_delay  {*}$core_outside -max 450 [get_ports res_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports res_tready]
set_output_delay {*}$core_outside -max 450 [get_ports {res_tvalid res_tdata[*] res_tkeep[*] res_tuser[*] res_tlast}]
set_output_delay {*}$core_outside -min 0   [get_ports {res_tvalid res_tdata[*] res_tkeep[*] res_tuser[*] res_tlast}]

# ----------------------------------------------------------------------------
# hclk ports
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite slave, west edge
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous. Its assertion reaches the core registers
# through the set pin of u_core_rst_sync's second stage, or through the scan
# bypass, and must arrive within the four cycles for which the reset is held.
# Bound it to two core_clk periods, so that at least two edges see it.
set_max_delay 1818 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold relation exists for the asynchronous reset
set_false_path -hold -from [get_ports core_rst_n]

# Through one AND gate each, core_rst_n also pulls op_ready, fill_tready and
# res_tvalid low in the cycle in which it falls. The timer adds the output
# delay on these port-to-port paths, so one core_clk period includes the
# receiver's budget.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {op_ready fill_tready res_tvalid}]

# hresetn is asynchronous. It clears u_hrst_sync and u_hs_rst_sync and holds
# the AHB slave's outputs at ready and OKAY, within one hclk period including
# the fabric's port budget.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# no hold relation exists for the asynchronous reset
set_false_path -hold -from [get_ports hresetn]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The AHB handshake holds address, write data, read data and the error bit
# stable while its request or acknowledge passes a two-flop synchronizer.
# Bound each direction to one core_clk period, so that the held word settles
# before the synchronized strobe can sample it.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# acknowledge, read data and error bit back to the slave
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
