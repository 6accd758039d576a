# ============================================================================
# place.tcl : global and detailed placement, timing at the slow corner
# ============================================================================

source flow/setup.tcl
read_db $build/floorplan.odb
read_sdc constraints/${level}_func.sdc
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The SRAM pins all lie on one macro edge, so cells are kept a little looser
# than the placer's default to leave room for their buffers.
global_placement -timing_driven -density 0.62

# ----------------------------------------------------------------------------
# Spares and scan chains
# ----------------------------------------------------------------------------
# Both go in by location after the first global placement, spares first so
# that their flops join the chains.
source flow/spares.tcl
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own, so the logic behind it
# sees the same load in the level's run and in the other level's.
buffer_ports

# Repair may neither remove nor merge these buffers, which sign-off's
# electrical check asks for at every port that switches: an input's buffer
# was lost to repair in an earlier build of the top.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers kept"

# The nets that the late changes' cones bind by name stay as synthesis left
# them, so that the ECO stage finds them on this layout: repair removed
# three of them in an earlier build. Only the net and load bindings of the
# ports file name nets; the others name pins and spare flops.
proc bind {cone port kind args} {
    if {$kind in {net loads}} {
        set net [[ord::get_db_block] findNet [lindex $args 0]]
        if {$net eq "NULL"} {
            error "place: the late changes bind the net [lindex $args 0], which $::level lacks"
        }
        $net setDoNotTouch 1
        incr ::kept_nets
    }
}
proc delay {args} {}
proc patched {args} {}
set kept_nets 0
source eco/cones/$level.ports
puts "place: $kept_nets nets of the late changes kept"

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
# Long nets get repeaters every 120 um; unbuffered, 250 um of signal wire
# at the platform's estimate costs about 200 ps.
estimate_parasitics -placement
repair_design -max_wire_length 120
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Long nets such as core_rst_n to the three port gates get a chain of small
# buffers from repair_design alone; sizing and rebuffering on slack mends them.
estimate_parasitics -placement
repair_timing -setup -max_passes 50
detailed_placement
improve_placement
check_placement -verbose

# spares, chain buffers, latches and repair cells join the supplies
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $build/reports
file mkdir $report_dir
report_design_area                                 > $report_dir/place_area.rpt
report_worst_slack -max -digits 1                  > $report_dir/place_timing.rpt
report_tns -digits 1                              >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1          >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
    -fields {slew cap fanout}                     >> $report_dir/place_timing.rpt
report_checks -path_delay min -digits 1           >> $report_dir/place_timing.rpt

write_db  $build/place.odb
write_def $build/place.def
