# ============================================================================
# eco.tcl : last timing and router fixes on the routed layout
# ============================================================================

set hold_corners 1
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_merged.sdc
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set report_dir $build/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The router's own rounds of repair, routing and extraction. Each round is
# kept only if it gains, so a clean layout passes through unchanged.
source tools/hooks/eco_repair.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/eco_antenna.rpt
write_db $build/eco.odb
