# ============================================================================
# stack_vpu.ports : partial-flag cone ports on revision A's nets
# ============================================================================

# write data bit 10 on a spare hclk flop
bind partial_flag_hclk hwdata_10      net   {ahb_hwdata[10]}
bind partial_flag_hclk state_n\[1\]   pin   {u_regs.u_ahb.state[1]$_DFF_P_} QN
bind partial_flag_hclk state_n\[0\]   pin   {u_regs.u_ahb.state[0]$_DFF_P_} QN
bind partial_flag_hclk slave_rst_n    pin   u_hrst_release.u_bypass Y
bind partial_flag_hclk ack_seen_n     pin   {u_regs.u_ack_sync.stage2$_SDFF_PP0_} QN
bind partial_flag_hclk wdata_10_n     flop  wdata_10 ff_hclk QN
bind partial_flag_hclk wdata_10_d     flop  wdata_10 ff_hclk D

# flag on a spare core_clk flop, and its read path
# The core reset is taken as the synchronizer's bypass output, a kit cell
# whose name holds across builds, and the cone holds its own inversion.
bind partial_flag_core core_rst_n     pin   u_core_rst_sync.u_bypass Y
bind partial_flag_core status_select  net   u_regs.u_file.status_select
bind partial_flag_core status_write   net   u_regs.u_file.status_write
bind partial_flag_core wdata_10_n     flop  wdata_10 ff_hclk QN
bind partial_flag_core partial_seen_n pin   {u_regs.u_file.partial_seen$_DFF_P_} QN
bind partial_flag_core flag_n         flop  partial_flag ff_core QN
bind partial_flag_core flag_d         flop  partial_flag ff_core D
bind partial_flag_core rdata_10       net   {u_regs.u_file.rdata[10]}
bind partial_flag_core rdata_10_b     loads {u_regs.u_file.rdata[10]}

# The other write-data bits have hold buffers from the port, and bit 10 missed
# hold by 27 ps at the slow corner without them.
delay partial_flag_hclk hwdata_10 3

# cone ends in the patched netlist, where the two flops are registers
set wdata_10 {u_regs.u_ahb.req_wdata[10]$_DFFE_PP_}
set flag     {u_regs.u_file.partial_flag$_SDFF_PP0_}
patched partial_flag_hclk wdata_10_n     pin      $wdata_10 QN
patched partial_flag_hclk wdata_10_d     pin      $wdata_10 D
patched partial_flag_core wdata_10_n     pin      $wdata_10 QN
patched partial_flag_core flag_n         pin      $flag QN
patched partial_flag_core flag_d         pin      $flag D
patched partial_flag_core rdata_10_b     net      u_regs.u_file.status_bit_10
