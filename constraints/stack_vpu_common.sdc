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
# Both resets are asynchronous. In func their assertion reaches only the set
# and clear pins of the reset synchronizers and, through one gate each, the
# port handshake outputs, since scan_mode closes the bypass. capture and shift
# hold both resets high, so these bounds time nothing there.
set core_reset_pins [get_pins {u_core_rst_sync.u_stage1/RESETN u_core_rst_sync.u_stage2/SETN u_core_hrst_sync.u_stage1/RESETN u_core_hrst_sync.u_stage2/SETN}]
set core_reset_outputs [get_ports {op_ready fill_tready res_tvalid}]
set fabric_reset_pins [get_pins {u_hrst_sync.u_stage1/RESETN u_hrst_sync.u_stage2/SETN u_hs_rst_sync.u_stage1/RESETN u_hs_rst_sync.u_stage2/SETN}]
set fabric_reset_outputs [get_ports {ahb_hreadyout ahb_hresp}]

# core_rst_n is bounded to two core_clk periods. This assumes the pulse of at
# least four core_clk cycles (3,636 ps) that the interface specification
# requires: the synchronizer is then set within 1,818 ps, its output reaches
# the core registers within one more period, and they see reset on at least
# two rising edges before the release passes the synchronizer.
set_max_delay 1818 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
# no hold relation exists for the asynchronous reset
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins

# op_ready, fill_tready and res_tvalid fall in the cycle in which core_rst_n
# falls. The timer adds the output delay on these port-to-port paths, so one
# core_clk period includes the receiver's budget.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_outputs
# no hold relation exists for the asynchronous reset
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_outputs

# hresetn is bounded to one hclk period after it changes at the pin, which
# func places up to fabric_reset_input after the clock (the bus's budget for
# the release). This assumes the pulse of at least four hclk cycles
# (10,000 ps) that the interface specification requires, so that the
# handshake's core side sees reset on at least eight core_clk edges.
if {![info exists fabric_reset_input]} {
    set fabric_reset_input 0
}
set fabric_reset_bound [expr {2500 + $fabric_reset_input}]
set_max_delay $fabric_reset_bound -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_pins
# no hold relation exists for the asynchronous reset
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_pins

# ahb_hreadyout and ahb_hresp go to ready and OKAY within one hclk period of
# the fall of hresetn, the fabric's port budget included.
set_max_delay $fabric_reset_bound -ignore_clock_latency -fall_from [get_ports hresetn] -to $fabric_reset_outputs
# no hold relation exists for the asynchronous reset
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The AHB handshake holds the request word (address, write bit, write data)
# from the rise of the request until its acknowledge, and the answer (read
# data, error bit) from the rise of the acknowledge until the request falls.
# Only the paths from these held registers into the synchronizers' first
# stages and into the registers that take the word are bounded, each to one
# core_clk period so that the word settles before the synchronized strobe can
# sample it. Any other path between the clocks is timed as synchronous, so it
# shows in the reports.
set request_level  [get_cells {u_regs.u_ahb.u_request}]
set request_word   [get_cells {u_regs.u_ahb.req_addr* u_regs.u_ahb.req_write* u_regs.u_ahb.req_wdata*}]
set request_stage  [get_cells {u_regs.u_req_sync.stage1*}]
set request_takers [get_cells {u_regs.u_handshake.ack_rdata* u_regs.u_file.*}]
set answer_level   [get_cells {u_regs.u_handshake.ack$*}]
set answer_word    [get_cells {u_regs.u_handshake.ack_rdata* u_regs.u_handshake.ack_err*}]
set answer_stage   [get_cells {u_regs.u_ack_sync.stage1*}]
set answer_takers  [get_cells {u_regs.u_ahb.hrdata* u_regs.u_ahb.hresp* u_regs.u_ahb.ready* u_regs.u_ahb.state*}]

# The hclk-side core reset synchronizer's output is also taken on core_clk by
# u_regs.u_hup_sync, so that the handshake's core side refuses an access
# while the AHB slave may still find the reset. Its release is bounded like
# the request level.
set hclk_reset_level [get_cells {u_core_hrst_sync.u_stage2}]
set hclk_reset_stage [get_cells {u_regs.u_hup_sync.stage1*}]

# request level into u_regs.u_req_sync
set_max_delay 909 -ignore_clock_latency -from $request_level -to $request_stage
# no hold relation between the asynchronous clocks
set_false_path -hold -from $request_level -to $request_stage

# hclk-side core reset into u_regs.u_hup_sync
set_max_delay 909 -ignore_clock_latency -from $hclk_reset_level -to $hclk_reset_stage
# no hold relation between the asynchronous clocks
set_false_path -hold -from $hclk_reset_level -to $hclk_reset_stage

# request word into the read data and the register file
set_max_delay 909 -ignore_clock_latency -from $request_word -to $request_takers
# no hold relation between the asynchronous clocks
set_false_path -hold -from $request_word -to $request_takers

# acknowledge level into u_regs.u_ack_sync
set_max_delay 909 -ignore_clock_latency -from $answer_level -to $answer_stage
# no hold relation between the asynchronous clocks
set_false_path -hold -from $answer_level -to $answer_stage

# read data and error bit into the slave's data, response and state
set_max_delay 909 -ignore_clock_latency -from $answer_word -to $answer_takers
# no hold relation between the asynchronous clocks
set_false_path -hold -from $answer_word -to $answer_takers
