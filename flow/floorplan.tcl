# ============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ============================================================================

source flow/setup.tcl

read_verilog $build/synth/synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

# ----------------------------------------------------------------------------
# Outline, macros and pins
# ----------------------------------------------------------------------------
source flow/${level}_floorplan.tcl

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows keep 0.54 um from macro edges. Row pieces under 14 um are dropped, so
# plain channels hold no cells and no row goes without a tap. Taps every 25 um
# keep each cell within sign-off's 30 um of a tap along both wells.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# placed after the grid so that they keep off the straps, on the edges that
# the level's floorplan gave them
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/floorplan.odb
write_def $build/floorplan.def
write_verilog $build/floorplan.v
report_design_area
