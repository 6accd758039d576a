# ============================================================================
# lane_group_open_supply.tcl : one scan flop with its VDD pin open
# ============================================================================
# Run on a good lane_group placement through CHECK_EDIT. The first scan flop
# of lane 2 loses its VDD connection, which only the supply check must report.

foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] &&
        [regexp {g_lane\\?\[2\\?\]} [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
