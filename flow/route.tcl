# ============================================================================
# route.tcl : global route, repair on routed estimates, detailed route
# ============================================================================

set hold_corners 1
source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_merged.sdc
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5
set report_dir $build/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Cells that the repair adds or moves are routed again incrementally, so the
# rest of the global route stands.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin 8 -hold_margin 10 -max_passes 30
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1                  > $report_dir/groute_timing.rpt
report_worst_slack -min -digits 1                 >> $report_dir/groute_timing.rpt
report_tns -digits 1                              >> $report_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1          >> $report_dir/groute_timing.rpt
write_db $build/groute.odb

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/groute_antenna.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build/route.odb
