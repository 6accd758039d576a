# ============================================================================
# stack_vpu_floorplan.tcl : top outline, partitions, drain SRAMs and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Derived in flow/README.rst section 2: four partitions with 12 um channels,
# a west strip for operations and registers, north and south strips of
# 70.2 um, and a width of 1.6 times the height.
set partition_width  136.08
set partition_height 250.56
set partition_gap    12.0
set west_strip       33.216
set south_strip      70.2
set north_strip      70.2
set east_margin      12.0
set core_width  [expr {$west_strip + 4 * $partition_width + 3 * $partition_gap + $east_margin}]
set core_height [expr {$south_strip + $partition_height + $north_strip}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $kit/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# u_group0 to u_group3 stand west to east in R0.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane_group"} continue
    set name [$inst getName]
    if {![regexp {^u_group([0-3])$} $name -> index]} {
        error "partition $name has no place in the row"
    }
    set x [expr {$west_strip + $index * ($partition_width + $partition_gap)}]
    place_macro -macro_name $name -location [list $x $south_strip] -orientation R0
}

# ----------------------------------------------------------------------------
# Drain SRAMs
# ----------------------------------------------------------------------------
# Each half of the line is a facing pair on the south edge: way 0 in MY, way 1
# in R0, with the half's write drivers and read select in the 20 um channel
# between them. Both ways take the same write data and the read select
# chooses between them bit by bit, so each bit's wires stay in one channel.
# The low pair stands west of the tag unit and the high pair east of it. With
# each way as a pair instead, the 512 write-data nets crossed the tag unit
# over the SRAMs, and global routing overflowed there.
# A channel of 22.28 um holds four M5 strap pairs on the 6.48 um pitch, the
# outer ones 1 um from the pin edges. In a 20 um channel the rows ended up to
# 5.5 um past the last strap, and the clock buffers there dropped 1.68% on
# VSS (run record R11). The pairs are 168.48 um (26 pitches) apart, so that
# one strap offset serves both channels.
set drain_width   33.25
set drain_channel 22.28
set tag_space     79.7
set centre        [expr {$core_width / 2}]
set pair_x(low)  [expr {$centre - $tag_space / 2 - 2 * $drain_width - $drain_channel}]
set pair_x(high) [expr {$centre + $tag_space / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set name [$inst getName]
    if {![regexp {u_way([01])_(low|high)} $name -> way half]} {
        error "drain SRAM $name has no way"
    }
    if {$way == 0} {
        place_macro -macro_name $name -location [list $pair_x($half) 0] -orientation MY
    } else {
        set x [expr {$pair_x($half) + $drain_width + $drain_channel}]
        place_macro -macro_name $name -location [list $x 0] -orientation R0
    }
}

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------
# The 12 um channels between partitions and the east margin carry only wires.
for {set index 0} {$index < 3} {incr index} {
    set x [expr {$west_strip + ($index + 1) * $partition_width + $index * $partition_gap}]
    create_blockage -region [list $x $south_strip [expr {$x + $partition_gap}] [expr {$south_strip + $partition_height}]]
}
set x [expr {$core_width - $east_margin}]
create_blockage -region [list $x $south_strip $core_width [expr {$south_strip + $partition_height}]]

# ----------------------------------------------------------------------------
# Pin escapes
# ----------------------------------------------------------------------------
# Each partition has about 800 pins on its north edge and 600 on its south
# edge, two M5 tracks apart. A band free of cells along both edges leaves the
# tracks to the wires that turn away from the pins. With cells up to the
# edge, the router left up to 300 shorts and spacing faults there. The band
# is soft, because the row's taps stand in it.
set escape_band 5.4
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$west_strip + $index * ($partition_width + $partition_gap)}]
    set top [expr {$south_strip + $partition_height}]
    create_blockage -soft -region [list $x [expr {$south_strip - $escape_band}] [expr {$x + $partition_width}] $south_strip]
    create_blockage -soft -region [list $x $top [expr {$x + $partition_width}] [expr {$top + $escape_band}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Operations, AHB, resets and scan on the west edge, fill on the north edge,
# results on the south edge, nothing on the east edge that abuts the next
# core. core_clk enters at the southwest corner. The raw resets enter at mid
# height, because core_rst_n gates op_ready (west), fill_tready (north) and
# res_tvalid (south) within one cycle.
set west_ports {}
set north_ports {}
set south_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    switch -glob -- $name {
        fill_*   { lappend north_ports $name }
        res_tvalid -
        res_tready -
        res_tlast { }
        res_*    { lappend south_ports $name }
        core_clk -
        core_rst_n -
        hresetn  { }
        default  { lappend west_ports $name }
    }
}
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names core_clk     -region left:0-10
set_io_pin_constraint -pin_names {core_rst_n hresetn} -region left:150-190

# The result handshake sits on the south edge below the west strip, so that
# core_rst_n reaches res_tvalid down that strip, where repeaters can stand,
# and not across a partition.
set_io_pin_constraint -pin_names {res_tvalid res_tready res_tlast} -region bottom:4-28
