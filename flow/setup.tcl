# ============================================================================
# setup.tcl : kit views, corner and wire values for every stage
# ============================================================================

source flow/views.tcl
set kit_lib $kit/lib/NLDM

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $kit_lib/$macro.lib
}
if {$level eq "stack_vpu" && [file exists build/lane_group/views/lane_group_slow.lib]} {
    read_liberty build/lane_group/views/lane_group_slow.lib
}

# ----------------------------------------------------------------------------
# Cells barred from repair
# ----------------------------------------------------------------------------
# as in synthesis: scan flops come only from the swap, and the xp cells have
# poor pin access
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* DFFASRHQNx1_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
source $kit/setRC.tcl
