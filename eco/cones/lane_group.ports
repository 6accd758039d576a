# ============================================================================
# lane_group.ports : zero-count cone ports on revision A's nets
# ============================================================================

# cone    port                   binding  object
for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane"
    bind zero_count_cone consume\[$lane\]          net   $prefix.u_sequencer.consume
    bind zero_count_cone current_zero_n\[$lane\]   pin   "$prefix.u_sequencer.current_zero\$_DFFE_PP_" QN
    bind zero_count_cone row_end_token\[$lane\]    net   $prefix.row_end_token
    bind zero_count_cone result_reserve\[$lane\]   net   $prefix.result_reserve
    bind zero_count_cone row_end_token_b\[$lane\]  loads $prefix.row_end_token
    bind zero_count_cone result_reserve_b\[$lane\] loads $prefix.result_reserve
}

# cone outputs in the patched netlist
for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane"
    patched zero_count_cone row_end_token_b\[$lane\]  net $prefix.row_end_with_zero
    patched zero_count_cone result_reserve_b\[$lane\] net $prefix.reserve_with_zero
}
