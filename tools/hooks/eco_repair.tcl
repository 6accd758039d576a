# ============================================================================
# eco_repair.tcl : post-route repair rounds of the router
# ============================================================================

repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 5 \
    -design_args [list -slew_margin 10] \
    -extract_args [list -ext_model_file $kit/rcx_patterns.rules] \
    -route_args [list -output_drc $report_dir/eco_drc.rpt]
set markers [finish_route]
puts "eco: $markers router markers left"
