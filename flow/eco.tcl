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
set block [ord::get_db_block]
set kept_buffers {}
if {$eco_resize_port_buffers} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend kept_buffers [$inst getName]
                $inst setDoNotTouch 0
            }
        }
    }
    puts "eco: [llength $kept_buffers] port buffers may be resized"
}

source tools/hooks/eco_repair.tcl

# Every port keeps its buffer through the rounds.
foreach name $kept_buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: port buffer $name was removed"
    }
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/eco_antenna.rpt
write_db $build/eco.odb
