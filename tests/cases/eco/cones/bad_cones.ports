# ============================================================================
# bad_cones.ports : cut points that leave each faulty cone open
# ============================================================================

# the one cone that closes at its cut points
bind good_cone a          net   a
bind good_cone cut_n      pin   cut_register QN
bind good_cone out        loads good_old
patched good_cone out     net   good_out

# an input that is no cut point
bind stray_cone a         net   a
bind stray_cone out       loads stray_old
patched stray_cone out    net   stray_out

# a register that is no cut point
bind register_cone out    loads register_old
patched register_cone out net   register_out

# 32 cells from the input to the output
bind chain_cone a         net   a
bind chain_cone out       loads chain_old
patched chain_cone out    net   chain_out

# a synthesis name of revision A, with no object given in the patched netlist
bind reset_cone reset     net   _0123_
bind reset_cone cut_n     pin   cut_register QN
bind reset_cone out       loads reset_old
patched reset_cone out    net   reset_out
