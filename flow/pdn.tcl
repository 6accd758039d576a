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
# The top's M5 pairs start 1 um inside each drain channel, so that no row
# ends far from a strap beside the SRAMs' pins.
set m5_pitch 6.48
if {$level eq "lane_group"} {
    set m5_offset 1.0
} else {
    set channel_west [[[[ord::get_db_block] findInst u_result.u_drain.u_way0_low.u_macro] getBBox] xMax]
    set channel_west [expr {$channel_west / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set m5_offset [expr {fmod($channel_west + 1.0 + 0.06, $m5_pitch)}]
    puts [format "grid: M5 offset %.3f um" $m5_offset]
}
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.6 -pitch $m5_pitch -offset $m5_offset
# In the partition, M6 at twice the M5 density gives each 6 um SRAM two
# crossings of each rail, where one left the row-count SRAMs 14 mV down
# beside their own feed.
if {$level eq "lane_group"} {
    set m6_pitch 3.24
} else {
    set m6_pitch 6.48
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top's M7 pitch divides the partition pitch by 30 (about 5 um), so that
# every partition copy lies the same way under the straps and is fed alike.
# A VDD strap stands over the row-count SRAMs by each partition's east edge.
# At 10 um the south edge, 34 um from the nearest VSS line of the core's M8,
# dropped 1.55% on VSS, and the top routes little on M7.
if {$level eq "stack_vpu"} {
    set block     [ord::get_db_block]
    set dbu       [$block getDbUnitsPerMicron]
    set first     [$block findInst u_group0]
    set second    [$block findInst u_group1]
    set row_pitch [expr {([lindex [$second getLocation] 0] - [lindex [$first getLocation] 0]) / double($dbu)}]
    set m7_pitch  [expr {round($row_pitch / 30.0 * $dbu) / double($dbu)}]
    set m7_width  0.544
    set east_strap [expr {([lindex [$first getLocation] 0] + [[$first getMaster] getWidth]) / double($dbu) - 7.58}]
    set m7_offset [expr {fmod($east_strap - $m7_width / 2.0, $m7_pitch)}]
    puts [format "grid: M7 pitch %.3f um, offset %.3f um" $m7_pitch $m7_offset]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 1.0 -pitch $m7_pitch -offset $m7_offset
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
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "lane_group"} continue
        set name [$inst getName]
        set x [expr {[lindex [$inst getLocation] 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set offset [expr {fmod($m7_offset - $x + 100.0 * $m7_pitch, $m7_pitch)}]
        define_pdn_grid -name partition_$name -macro -instances $name -grid_over_boundary
        add_pdn_stripe -grid partition_$name -layer M7 -width $m7_width -spacing 1.0 -pitch $m7_pitch -offset $offset -extend_to_boundary
        add_pdn_connect -grid partition_$name -layers {M6 M7} -cut_pitch 0.078
    }
}

pdngen

# ----------------------------------------------------------------------------
# Partition straps joined to the top's
# ----------------------------------------------------------------------------
# Each partition's M7 straps stand on the top's own pitch but end at the
# partition's outer M6 pins, and the top's straps end short of the partition.
# Each partition strap is joined in M7 to the nearest strap end of its own
# net at the same x on either side, or the partitions' supplies are islands.
if {$level eq "stack_vpu"} {
    set block  [ord::get_db_block]
    set joined 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                lappend boxes [list $swire $box [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "lane_group"} continue
            set outline [$inst getBBox]
            foreach inner $boxes {
                lassign $inner swire box x0 x1 y0 y1
                if {$x0 < [$outline xMin] || $x1 > [$outline xMax] || $y0 < [$outline yMin] || $y1 > [$outline yMax]} continue

                # nearest strap ends south and north, joined in the order
                # that the grid lists them
                set south {}
                set north {}
                set index 0
                foreach outer $boxes {
                    lassign $outer - - ox0 ox1 oy0 oy1
                    if {$ox0 == $x0 && $ox1 == $x1} {
                        if {$oy1 <= $y0 && ($south eq {} || $oy1 > [lindex $south 1])} {
                            set south [list $index $oy1 $y0]
                        } elseif {$oy0 >= $y1 && ($north eq {} || $oy0 < [lindex $north 1])} {
                            set north [list $index $oy0 $y1]
                        }
                    }
                    incr index
                }
                if {$south eq {} || $north eq {}} {
                    error "grid: an M7 strap of $net_name in [$inst getName] has no top strap to join"
                }
                foreach join [lsort -integer -index 0 [list $south $north]] {
                    lassign $join - from to
                    odb::dbSBox_create $swire [$box getTechLayer] $x0 [expr {min($from, $to)}] $x1 [expr {max($from, $to)}] STRIPE
                    incr joined
                }
            }
        }
    }
    puts "grid: $joined M7 joins between partition and top straps"
}
