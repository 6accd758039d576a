# ============================================================================
# settings.tcl : level names and floorplan targets
# ============================================================================

set level $::env(LEVEL)
set kit   $::env(FLOW_HOME)/platforms/asap7
# a second build folder can be given for trial runs
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
} else {
    set build build/$level
}
if {[info exists ::env(PARTITION_BUILD)]} {
    set partition_build $::env(PARTITION_BUILD)
} else {
    set partition_build build/lane_group
}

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

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# post-route rounds on extracted wires, in ps and percent of the slew limit
# The top's port paths take 15 ps more, because sign-off's mean clock
# arrival and extraction put them up to 12 ps later than the router's. The
# top's rounds may also resize the port buffers, which placement keeps from
# repair: a kept LVT buffer on res_tready missed sign-off's setup by 6 ps.
if {$level eq "stack_vpu"} {
    set eco_setup_margin 20
    set eco_resize_port_buffers 1
} else {
    set eco_setup_margin 5
    set eco_resize_port_buffers 0
}
set eco_hold_margin  5
set eco_slew_margin  10
