# ============================================================================
# lane_group_bare_sram.tcl : an SRAM whose VDD bars have no straps
# ============================================================================
# Run on a good lane_group placement through CHECK_EDIT. Every VDD wire and via
# over lane 3's count RAM is removed, so its pin stays on VDD but nothing
# reaches its M4 bars. Only the supply check must report it.

foreach inst [$block getInsts] {
    if {[regexp {g_lane\\?\[3\\?\]\.u_lane\.u_sequencer\.u_count_ram} [$inst getName]]} {
        set box [$inst getBBox]
    }
}

foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape xMin] <= [$box xMax] && [$box xMin] <= [$shape xMax] &&
            [$shape yMin] <= [$box yMax] && [$box yMin] <= [$shape yMax]} {
            odb::dbSBox_destroy $shape
        }
    }
}
