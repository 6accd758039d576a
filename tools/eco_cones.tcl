# ============================================================================
# eco_cones.tcl : gatesyn map of an ECO cone onto spare kinds
# ============================================================================
# gatesyn tools/eco_cones.tcl FILE TOP OUT_DIR, run from the repository root

lassign $argv source top out_dir
file mkdir $out_dir

set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $kit_lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $kit_lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $kit_lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

# only the masters of the spare clusters, with their ties for constants
set_dont_use -quiet *
unset_dont_use {NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R
                OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R BUFx4_ASAP7_75t_R
                TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer -none

read_rtl -top $top $source
synthesize -effort high -goal area
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/$top.cells.rpt
