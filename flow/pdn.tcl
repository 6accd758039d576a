# ============================================================================
# pdn.tcl : supply rails, straps and SRAM connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The partition's M6 straps are its supply pins, and the top adds M7 over them.
if {$level eq "lane_group"} {
    define_pdn_grid -name core -pins M6
} else {
    define_pdn_grid -name core -pins M7
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.6 -pitch 6.48  -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 6.48  -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$level eq "stack_vpu"} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 20.0 -offset 4.0
    # the kit's default V6 arrays break cut spacing
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAMs bring VDD and VSS as M4 bars across their width. M5 straps over
# each macro cross every bar and join the M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256} \
    -halo {0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# M7 straps cross each partition on the top's pitch and land on its M6 pins.
if {$level eq "stack_vpu"} {
    define_pdn_grid -name partition -macro -cells lane_group
    add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 1.0 -pitch 20.0 -offset 4.0
    add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}

pdngen
