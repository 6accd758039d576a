# ============================================================================
# eco_route.tcl : spare rewiring and incremental routing
# ============================================================================

source flow/settings.tcl
source flow/views.tcl
read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set plan_file $::env(ECO_PLAN)
set layout_dir $build/layout
set report_dir $build/reports
file mkdir $layout_dir $report_dir
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    return $net
}

proc touch {net} {
    set ::touched([$net getName]) $net
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Only nets and pin connections change. Every instance keeps its master,
# place and status, which the check at the end holds against the source.
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

proc create {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco_route: net $name already exists"
    }
    touch [odb::dbNet_create $::block $name]
}

# The old net keeps its driver and loses its loads to the new one. Placement
# marks the bound nets dont_touch, so that mark is lifted for the move.
proc loads {from to} {
    set old [find_net $from]
    set new [find_net $to]
    if {[llength [$old getBTerms]] > 0} {
        error "eco_route: $from reaches a port"
    }
    set keep_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $new
    }
    $old setDoNotTouch $keep_net
    touch $old
    touch $new
}

proc use {spare cone gate master distance} {
    set inst [$::block findInst $spare]
    if {$inst eq "NULL"} {
        error "eco_route: no spare $spare"
    }
    lappend ::used $spare
}

# A spare's tie net loses the pin, so it is routed again too. Spare gates and
# the bound nets carry dont_touch, which odb honours on connect, so it is
# lifted for the change and set again after.
proc connect {spare pin net_name} {
    set inst [$::block findInst $spare]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_route: $spare has no pin $pin"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set keep_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_net
        touch $old
    }
    set net [find_net $net_name]
    set keep_new [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep_new
    touch $net
    $inst setDoNotTouch $keep
}

set used {}
source $plan_file
# a fault case can edit the layout here, which the check below must catch
if {[info exists ::env(ECO_EDIT)]} {
    source $::env(ECO_EDIT)
}
puts "eco_route: [llength $used] spares rewired, [array size touched] nets touched"

global_route -end_incremental -congestion_report_file $report_dir/eco_route_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The wires of the touched nets are removed, so that the router takes them as
# unrouted and leaves every other net as it stands.
foreach name [lsort [array names touched]] {
    set net $touched($name)
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setWireType ROUTED
}
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_route_antenna.rpt

# ----------------------------------------------------------------------------
# Instances unchanged
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![info exists before($name)]} {
        puts "eco_route: $name was added"
        incr changed
    } elseif {$before($name) ne $now} {
        puts "eco_route: $name changed from $before($name) to $now"
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [array size before]} {
    error "eco_route: $changed instances added, moved or resized"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
