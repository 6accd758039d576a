# ============================================================================
# views_timing.tcl : level Liberty view at one corner
# ============================================================================

source flow/settings.tcl
set corner  $::env(CORNER)
set kit_lib $kit/lib/NLDM

# ----------------------------------------------------------------------------
# Cells at the view's corner
# ----------------------------------------------------------------------------
# Each view is written in a session of its own with one corner loaded. With
# several corners loaded, the fast view takes the slow clock-to-output and
# hides hold misses at the top.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
# the SRAMs have a typical view only, derated in the constraints
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $kit_lib/$macro.lib
}
if {$level eq "stack_vpu"} {
    read_liberty $kit_lib/fakeram7_64x256.lib
    read_liberty $partition_build/views/lane_group_$corner.lib
}

read_db $build/layout/final.odb

# ----------------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------------
# The timing model counts a port's driving cell into every arc from that port
# (about 25 ps here), and the top drives the pins with its own cells. The
# constraints are therefore copied with their set_driving_cell lines left out
# and read from the copy.
set sdc_dir $build/views/sdc_$corner
file mkdir $sdc_dir
set dropped 0
foreach source [glob constraints/${level}_*] {
    set in [open $source]
    set lines [split [read $in] "\n"]
    close $in

    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "set_driving_cell continued on the next line in $source"
            }
            incr dropped
            continue
        }
        lappend kept $line
    }

    set out [open $sdc_dir/[file tail $source] w]
    puts -nonewline $out [join $kept "\n"]
    close $out
}
puts "views: $dropped set_driving_cell lines left out of the $corner constraints"

# A parent's sign-off reads one view a corner in all three modes, so the view
# is written with the modes merged: scan_en left free gives it the arcs of
# the scan enable and of the clock gates held open in shift.
set ::clock_tree_built 1
read_sdc $sdc_dir/${level}_merged.sdc

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
read_spef $build/layout/final.spef

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
