# ============================================================================
# lane_group_bad_floorplan.tcl : floorplan faults the check must report
# ============================================================================
# Run on a good lane_group placement through CHECK_EDIT. Lane 0's bank 0 is
# turned to R0, so its pins face the west edge. Lane 0's x RAM moves 5 um
# west, so the gather channel is 15 um wide. op_valid moves to the west edge.

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {g_lane\\?\[0\\?\]\.u_lane\.u_gather\.g_bank\\?\[0\\?\]} $name]} {
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin]]
        $inst setOrient R0
        $inst setLocation {*}$corner
    }
    if {[regexp {g_lane\\?\[0\\?\]\.u_lane\.u_gather\.u_x_ram} $name]} {
        $inst setPlacementStatus PLACED
        set box [$inst getBBox]
        $inst setLocation [expr {[$box xMin] - 5 * $micron}] [$box yMin]
    }
}

set port [$block findBTerm op_valid]
foreach pin [$port getBPins] {
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 0 [expr {100 * $micron}] [expr {$micron / 20}] [expr {100 * $micron + $micron / 20}]
$pin setPlacementStatus PLACED
