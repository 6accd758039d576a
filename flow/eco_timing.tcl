# ============================================================================
# eco_timing.tcl : extracted timing of a rewired level
# ============================================================================

set hold_corners 1
source flow/setup.tcl
read_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/${level}_merged.sdc
set report $::env(ECO_TIMING_REPORT)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# One extraction is read back at both corners, as in the final stage.
set spef [file rootname $report].spef
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The paths through the spares are listed beside the level's worst.
report_worst_slack -max -digits 1                  > $report
report_worst_slack -min -digits 1                 >> $report
report_tns -digits 1                              >> $report
set spare_pins [get_pins -quiet spare_*/Y]
if {[llength $spare_pins] > 0} {
    report_checks -path_delay max -through $spare_pins -group_path_count 5 \
        -format end -digits 1                     >> $report
    report_checks -path_delay min -through $spare_pins -group_path_count 5 \
        -format end -digits 1                     >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
