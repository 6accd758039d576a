# ============================================================================
# lane_group_macro_overlap.tcl : an SRAM stacked on another, off its tracks
# ============================================================================
# Run on a good lane_group placement through CHECK_EDIT. Lane 0's bank 0 moves
# onto its bank 1, 0.024 um lower (half an M4 track), and is locked again, so
# the check must report the overlap and the off-track pins and nothing else.

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {g_lane\\?\[0\\?\]\.u_lane\.u_gather\.g_bank\\?\[0\\?\]} $name]} {
        set moved $inst
    }
    if {[regexp {g_lane\\?\[0\\?\]\.u_lane\.u_gather\.g_bank\\?\[1\\?\]} $name]} {
        set target $inst
    }
}

lassign [$target getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - $micron * 24 / 1000}]
$moved setPlacementStatus LOCKED
