# ============================================================================
# lane_group_unplaced_cell.tcl : one scan flop left unplaced
# ============================================================================
# Run on a good lane_group placement through CHECK_EDIT. The first scan flop
# of lane 1 is marked UNPLACED, which only the placement check must report.

foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] &&
        [regexp {g_lane\\?\[1\\?\]} [$inst getName]]} {
        $inst setPlacementStatus UNPLACED
        break
    }
}
