# ============================================================================
# finish.tcl : fillers, extraction, final database, netlist and reports
# ============================================================================

set hold_corners 1
source flow/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_merged.sdc
set layout_dir $build/layout
set report_dir $build/reports
file mkdir $layout_dir $report_dir

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Decaps first where they fit, then plain fillers down to one site. Each
# threshold flavour has its own implant, so gaps take fill of their own flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db      $layout_dir/final.odb
write_def     $layout_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $layout_dir/final.v
write_sdc     $layout_dir/final.sdc

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $layout_dir/final.spef

# Extraction annotates one corner only, so the file is read back for both.
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final.spef
}

report_worst_slack -max -digits 1                  > $report_dir/final_timing.rpt
report_worst_slack -min -digits 1                 >> $report_dir/final_timing.rpt
report_tns -digits 1                              >> $report_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1          >> $report_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1          >> $report_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                  >> $report_dir/final_timing.rpt
report_clock_skew                                  > $report_dir/final_clock.rpt
report_clock_latency                              >> $report_dir/final_clock.rpt
report_design_area                                 > $report_dir/final_area.rpt
