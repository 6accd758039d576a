# ============================================================================
# stack_vpu.repeat : spare buffers on long inputs of the late changes
# ============================================================================

# The core reset's bound pin, u_core_rst_sync.u_bypass, sits in the north
# channel about 160 um east of the flag's spares by the AHB slave. Driven
# from there alone, the flag's reset input reached 360 ps of slew against the
# 320 ps limit, so one spare buffer halfway repeats it.
repeat partial_flag_core core_rst_n 1
