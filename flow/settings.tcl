# ============================================================================
# settings.tcl : level names and floorplan targets
# ============================================================================

set level $::env(LEVEL)
set kit   $::env(FLOW_HOME)/platforms/asap7
set build build/$level

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
# routing layers, as the specification's limits give them
if {$level eq "lane_group"} {
    set top_routing_layer M6
} else {
    set top_routing_layer M7
}
set utilization_limit  62.0
set plain_channel_max  12.0
set logic_channel_min  18.0
set slvt_share_limit   35.0
# rows keep this far from macro edges
set macro_halo         0.54
