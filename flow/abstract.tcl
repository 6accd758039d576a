# ============================================================================
# abstract.tcl : partition abstract for the top floorplan
# ============================================================================

source flow/setup.tcl
read_db $build/place.odb

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/lane_group.lef
