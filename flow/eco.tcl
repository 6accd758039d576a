# ============================================================================
# eco.tcl : last timing and router fixes on the routed layout
# ============================================================================

set hold_corners 1
source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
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
# Hold fixes from sign-off
# ----------------------------------------------------------------------------
# Sign-off times each corner in a session of its own and takes the port
# reference pin at that corner, where this session holds both corners and
# one pin for them. An endpoint that sign-off finds short of hold gets a
# buffer ahead of its pin. Only the new buffer is placed, and only the nets
# it splits are routed again.
set hold_pins {}
if {$level eq "stack_vpu"} {
    # fill_tlast into the pad flag, 0.3 ps short at the fast corner (record R08)
    lappend hold_pins {u_fill.pad_mode$_SDFF_PP0_/D}
}
if {[llength $hold_pins]} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }

    global_route -start_incremental
    set index 0
    set touched {}
    foreach name $hold_pins {
        set pin [get_pins $name]
        if {[llength $pin] != 1} {
            error "eco: no pin $name"
        }
        insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name eco_hold_$index -net_name eco_hold_$index
        incr index
    }

    # the buffers and their nets may carry a number after the given name
    foreach inst [$block getInsts] {
        if {![string match eco_hold_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched $net
            }
        }
    }
    if {[llength $touched] != 2 * [llength $hold_pins]} {
        error "eco: [llength $touched] nets at [llength $hold_pins] new buffers"
    }
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_hold_drc.rpt -verbose 1
    puts "eco: [llength $hold_pins] hold buffers from sign-off"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/eco_antenna.rpt
write_db $build/eco.odb
