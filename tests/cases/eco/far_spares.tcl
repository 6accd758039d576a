# ============================================================================
# far_spares.tcl : a cone that needs more XOR2 spares than lie near it
# ============================================================================

lappend cones "far lane 0" {g_lane0.u_lane.u_sequencer.current_zero*} {xor2 200}
