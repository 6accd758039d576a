# ============================================================================
# cts.tcl : clock trees and repair after the tree
# ============================================================================

set hold_corners 1
source flow/setup.tcl
read_db $build/place.odb
read_sdc constraints/${level}_merged.sdc
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lane clock gates
# ----------------------------------------------------------------------------
# Each gate drives a whole lane's tree, about 5,000 registers. The x1 gate of
# the netlist is too weak for that root, so it is sized up once here.
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The platform's clock wire estimate is 51 ohm/um; clock nets are routed on M4
# to M6 here, and M5's 19 ohm/um gives the tree builder a fair figure. The
# tree is built of SLVT buffers, since an RVT tree took 480 ps from the south
# pin to the registers against the 280 ps that the partition's budget allows.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -buf_list  {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf  BUFx12f_ASAP7_75t_SL \
    -max_skew  40 \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40

# The SRAM clock pins stay on the register tree. Here the builder balanced
# them within 16 ps of the registers; taken off and hung on the nearest leaf
# afterwards, they came up to 110 ps late and doubled the hold buffers.

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/${level}_merged.sdc
estimate_parasitics -placement
# 10% of the slew limit is kept in hand for the routed wires
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin 10 -hold_margin 15 -max_passes 50
detailed_placement
check_placement -verbose

# spares, chain buffers, latches and repair cells join the supplies
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $build/reports
file mkdir $report_dir
report_clock_skew                                  > $report_dir/cts_clock.rpt
report_clock_latency -include_internal_latency    >> $report_dir/cts_clock.rpt
report_worst_slack -max -digits 1                  > $report_dir/cts_timing.rpt
report_worst_slack -min -digits 1                 >> $report_dir/cts_timing.rpt
report_tns -digits 1                              >> $report_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1          >> $report_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1          >> $report_dir/cts_timing.rpt
report_design_area                                 > $report_dir/cts_area.rpt

write_db  $build/cts.odb
write_def $build/cts.def
