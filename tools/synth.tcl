# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUT_DIR, run from the repository root

set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 2}]

foreach vt {LVT RVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# macros last, typical view only
if {$level eq "lane_group"} {
    set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
} else {
    set macros {fakeram7_64x256}
}
foreach macro $macros {
    read_liberty $kit_lib/$macro.lib
}

# Every register must have a scan twin for the swap after the floorplan
# (DFFHQNx1-3 to SDFHx1-3), so the Q-output DFFHQx4, falling-edge flops,
# latches and the scan flops themselves are barred. DFFASRHQNx1 and the ICG
# stay available to the reset synchronizer and clock gate wrappers only.
# The weak xp cells are barred as in placement, which cannot reach their pins
# well.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* DFFASRHQNx1_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that sign-off's RTL check and
# the equivalence checker can pair every flop with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
if {$level eq "stack_vpu"} {
    set_reset_inputs {core_rst_n hresetn}
} else {
    set_reset_inputs {core_rst_n}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# For a count by unit, the modules are optimized across their borders and
# then kept apart, which leaves the netlist's cells as in the flat build.
if {[info exists ::env(SYNTH_UNITS)]} {
    set_keep_hierarchy -all -across
}
set sources [lsort [glob rtl/*.v]]
if {$level eq "stack_vpu"} {
    read_rtl -top $level -blackbox lane_group {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
# a unit tried alone names its own constraints
if {[info exists ::env(SYNTH_SDC)]} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
    read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The top's write-buffer decision logic is deep and wide, and the higher
# effort shortens it by several percent; the partition meets at medium.
if {$level eq "stack_vpu"} {
    synthesize -effort high -stages $out_dir/stages
} else {
    synthesize -effort medium -stages $out_dir/stages
}
write_netlist $out_dir/synth.v

# The partition is hardened with its default parameters. The layout tools'
# reader takes no parameters on a black box, so the top's netlist drops them
# after checking that they are the defaults.
if {$level eq "stack_vpu"} {
    set file [open $out_dir/synth.v]
    set text [read $file]
    close $file
    foreach {match value} [regexp -all -inline {lane_group #\(\.LANES_PER_GROUP\(32'sh([0-9a-f]+)\)\)} $text] {
        if {[scan $value %x] != 4} {
            error "u_group instances are built with LANES_PER_GROUP $value, not the hardened 4"
        }
    }
    regsub -all {lane_group #\(\.LANES_PER_GROUP\(32'sh[0-9a-f]+\)\)} $text lane_group text
    set file [open $out_dir/synth.v w]
    puts -nonewline $file $text
    close $file
}

report_cell_usage      > $out_dir/cell_usage.rpt
report_design_area     > $out_dir/area.rpt
report_results         > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
