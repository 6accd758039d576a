# ============================================================================
# eco_repair.tcl : post-route repair rounds of the router
# ============================================================================

repair_routed_timing -rounds 3 \
    -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -slew_margin $eco_slew_margin] \
    -extract_args [list -ext_model_file $kit/rcx_patterns.rules] \
    -route_args [list -output_drc $report_dir/eco_drc.rpt]
set markers [finish_route]
puts "eco: $markers router markers left"
