# ============================================================================
# scan_stitch.tcl : scan chains by location, lockup latches
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Returns {port parity} for the input port that feeds a net through buffers,
# inverters and clock gates, parity 1 behind an odd count of inverters, or {}
# for a net that starts anywhere else.
proc scan_trace_root {net} {
    set parity 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $parity]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            return {}
        }
    }
    return {}
}

# Removes a net that nothing reads, with the tie cell or buffers behind it.
proc scan_remove_unread {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                return
            }
            set driver $iterm
        }
        set next NULL
        if {$driver ne "NULL"} {
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                return
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Orders {inst x y} flops in horizontal bands, alternating east and west.
proc scan_serpentine {flops band northward} {
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        foreach flop $row {
            lappend order [lindex $flop 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# At the top the flops lie in the strips south, west and north of the
# partition row. The strips are unrolled into one corridor, with u running
# from the south strip's east end round to the north strip's east end and v
# the distance from the row, as a fraction of the strip's depth. Each chain
# takes two lanes of the corridor. It leaves the south-west corner, where
# the scan pins are, along one lane, comes back along the other and ends at
# the same corner, so that no link crosses a partition.
proc scan_corridor {flops count row die} {
    lassign $row row_xmin row_ymin row_xmax row_ymax
    lassign $die die_xmin die_ymin die_xmax die_ymax
    set corner [expr {$die_xmax - $die_xmin}]
    set height [expr {$row_ymax - $row_ymin}]
    set points {}
    foreach flop $flops {
        lassign $flop inst x y
        if {$y < $row_ymin || ($x > $row_xmin && $y - $row_ymin < $row_ymax - $y)} {
            set u [expr {$die_xmax - $x}]
            set v [expr {max(0.0, double($row_ymin - $y) / ($row_ymin - $die_ymin))}]
        } elseif {$y > $row_ymax || $x > $row_xmin} {
            set u [expr {$corner + $height + $x - $die_xmin}]
            set v [expr {max(0.0, double($y - $row_ymax) / ($die_ymax - $row_ymax))}]
        } else {
            set u [expr {$corner + $y - $row_ymin}]
            set v [expr {double($row_xmin - $x) / ($row_xmin - $die_xmin)}]
        }
        lappend points [list $inst $u $v]
    }

    set points [lsort -real -index 2 $points]
    set total  [llength $points]
    set lanes  [expr {2 * $count}]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set out  [lrange $points [expr {2 * $index * $total / $lanes}] [expr {(2 * $index + 1) * $total / $lanes - 1}]]
        set back [lrange $points [expr {(2 * $index + 1) * $total / $lanes}] [expr {(2 * $index + 2) * $total / $lanes - 1}]]
        set out  [lsort -integer -decreasing -index 1 $out]
        set back [lsort -integer -index 1 $back]
        set south {}
        set north {}
        foreach point $out {
            if {[lindex $point 1] < $corner} {
                lappend south [lindex $point 0]
            } else {
                lappend north [lindex $point 0]
            }
        }
        lappend chains [concat $south [lmap point $back {lindex $point 0}] $north]
    }
    return $chains
}

# Splits {iterm x y} pins into groups of at most fanout, halving along the
# longer side of their bounding box.
proc scan_clusters {points fanout} {
    if {[llength $points] <= $fanout} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [concat [scan_clusters [lrange $points 0 [expr {$half - 1}]] $fanout] \
                   [scan_clusters [lrange $points $half end] $fanout]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set scan_en_net [$block findNet scan_en]
if {$scan_en_net eq "NULL"} {
    error "scan stitch: no scan_en net in $level"
}

set core_flops {}
set hclk_flops {}
set se_moved   0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_trace_root [[$inst findITerm CLK] getNet]]
    switch -- $clock {
        {core_clk 0} { set domain core_flops }
        {hclk 0}     { set domain hclk_flops }
        default      { error "scan stitch: [$inst getName] is clocked from '$clock', not core_clk or hclk" }
    }
    set location [$inst getLocation]
    lappend $domain [list $inst [lindex $location 0] [lindex $location 1]]

    # spare flops come with QN open and SE on the port or tied
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_qn]
    }
    set enable [$inst findITerm SE]
    if {[scan_trace_root [$enable getNet]] ne {scan_en 0}} {
        $enable disconnect
        $enable connect $scan_en_net
        incr se_moved
    }
}

set core_chains 8
set hclk_chain  8
if {[llength $core_flops] < $core_chains || [llength $hclk_flops] == 0} {
    error "scan stitch: [llength $core_flops] core_clk and [llength $hclk_flops] hclk scan flops, too few for the chains"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lane_group"} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]

if {[llength $partitions] > 0} {
    # top: two lanes of the corridor round the partition row for each chain
    set row_boxes [lmap partition $partitions {$partition getBBox}]
    set row [list \
        [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]] \
        [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]]
    set die_box [$block getDieArea]
    set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
    set chains [scan_corridor $core_flops $core_chains $row $die]
    lappend chains {*}[scan_corridor $hclk_flops 1 $row $die]
} else {
    # Partition: the core_clk flops are split into equal columns by x. Each
    # chain runs north through its column's west half and back south through
    # the east half, so both ends lie by the scan pins on the south edge.
    set band   [expr {int(4.32 * $dbu)}]
    set sorted [lsort -integer -index 1 $core_flops]
    set total  [llength $sorted]
    set chains {}
    for {set column 0} {$column < $core_chains} {incr column} {
        set flops  [lrange $sorted [expr {$column * $total / $core_chains}] [expr {($column + 1) * $total / $core_chains - 1}]]
        set middle [expr {[llength $flops] / 2}]
        set west   [lrange $flops 0 [expr {$middle - 1}]]
        set east   [lrange $flops $middle end]
        lappend chains [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band 0]]
    }
    lappend chains [scan_serpentine $hclk_flops $band 1]
}

# A synchronizer's first stage is followed by its own second stage, so that
# its output reaches nothing else and no chain ends on it.
set first_stage {^(.*sync[^.]*\.)stage1(.*)$}
for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach inst [lindex $chains $index] {
        if {![regexp $first_stage [$inst getName] -> head tail]} continue
        set second [$block findInst ${head}stage2$tail]
        for {set other 0} {$other < [llength $chains]} {incr other} {
            set position [lsearch -exact [lindex $chains $other] $second]
            if {$other == $index || $position < 0} continue
            # the location split the pair: the second stage joins the first
            lset chains $other [lreplace [lindex $chains $other] $position $position]
            lset chains $index [linsert [lindex $chains $index] end $second]
        }
    }
}
set ordered {}
foreach chain $chains {
    foreach inst $chain {
        if {![regexp $first_stage [$inst getName] -> head tail]} continue
        set second [$block findInst ${head}stage2$tail]
        set position [lsearch -exact $chain $second]
        if {$second eq "NULL" || $position < 0} {
            error "scan stitch: no second stage beside [$inst getName] in its chain"
        }
        set chain [lreplace $chain $position $position]
        set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $second]
    }

    # the last flop drives the chain output alone
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0} {
        set output [[[lindex $chain $end] findITerm QN] getNet]
        if {[llength [$output getBTerms]] == 0 && ![regexp $first_stage [[lindex $chain $end] getName]]} break
        incr end -1
    }
    if {$end < 0} {
        error "scan stitch: no flop can end a chain"
    }
    set last  [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $last
    lappend ordered $chain
}
set chains $ordered

# ----------------------------------------------------------------------------
# Chain heads
# ----------------------------------------------------------------------------
# At the top the RTL links scan_in through the partitions, with its own
# lockup latches between them, and leaves the last partition's scan_out
# open. The top's flops follow that pin behind one more lockup latch, which
# stands just outside the partition edge and is clocked at the top's root.
# A buffer at the corner south of the row then carries the bit to the
# chain's first flop, and keeps both wires off the partitions so that repair
# can buffer them.
set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set gap           [expr {int(1.08 * $dbu)}]
set chain_heads   {}
set latch_count   0
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    if {[llength $partitions] == 0} {
        set head [$block findNet "scan_in\[$chain_index\]"]
        if {$head eq "NULL"} {
            error "scan stitch: no net on scan_in\[$chain_index\]"
        }
        lappend chain_heads $head
        continue
    }

    # last partition's scan_out onto a net of its own
    set last        [lindex $partitions end]
    set name        [$last getName]
    set scan_output [$last findITerm "scan_out\[$chain_index\]"]
    set stale       [$scan_output getNet]
    $scan_output disconnect
    if {$stale ne "NULL"} {
        scan_remove_unread $stale
    }
    set segment_out [odb::dbNet_create $block scan_${name}_out_$chain_index]
    $scan_output connect $segment_out

    # lockup latch outside the nearest partition edge
    set root    [expr {$chain_index == $hclk_chain ? "hclk" : "core_clk"}]
    set clock   [[$block findBTerm $root] getNet]
    set latch   [odb::dbInst_create $block $latch_master scan_lockup_top_$chain_index]
    set pin     [$scan_output getBBox]
    set outline [$last getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list \
        [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $gap - [$latch_master getHeight]}]] \
        [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $gap}]] \
        [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $gap - [$latch_master getWidth]}] $y] \
        [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $gap}] $y]]
    $latch setLocation {*}[lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    $latch setPlacementStatus PLACED
    set latched [odb::dbNet_create $block scan_lockup_top_${chain_index}_q]
    [$latch findITerm D]   connect $segment_out
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q]   connect $latched
    incr latch_count

    # corner buffer south of the row, under the chain's scan_out port
    set edge [[[$block findBTerm "scan_out\[$chain_index\]"] getBBox] xMin]
    set core [[$block getCoreArea] xMin]
    set corner_buffer [odb::dbInst_create $block $buffer_master scan_head_corner_$chain_index]
    $corner_buffer setLocation [expr {max($edge, $core)}] [expr {[$pin yMin] - $gap - [$buffer_master getHeight]}]
    $corner_buffer setPlacementStatus PLACED
    [$corner_buffer findITerm A] connect $latched
    set head [odb::dbNet_create $block scan_head_corner_${chain_index}_out]
    [$corner_buffer findITerm Y] connect $head
    lappend chain_heads $head
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set chain_tails {}
foreach chain $chains head $chain_heads {
    set previous $head
    foreach inst $chain {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    lappend chain_tails $previous
}

# ----------------------------------------------------------------------------
# Chain outputs
# ----------------------------------------------------------------------------
# The tie cells and buffers that held scan_out low go with its old net.
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set old  [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        scan_remove_unread $old
    }
    set tail [lindex $chain_tails $chain_index]
    $port connect $tail
    if {[$block findNet "scan_out\[$chain_index\]"] eq "NULL"} {
        $tail rename "scan_out\[$chain_index\]"
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The placer's repair leaves a port under case analysis with all its loads,
# and scan_en is held in every mode. Whatever buffers already hang on it are
# replaced by one tree built by location.
set tree_loads {even {} odd {}}
set tree_cells {}
set pending    [list [list $scan_en_net even]]
while {[llength $pending] > 0} {
    set next {}
    foreach entry $pending {
        lassign $entry net sense
        if {$net ne $scan_en_net && [llength [$net getBTerms]] > 0} {
            error "scan stitch: the scan_en net [$net getName] also feeds a port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend tree_cells $inst
                lappend next [list [[$inst findITerm Y] getNet] $sense]
            } elseif {[regexp {^INV} $master]} {
                lappend tree_cells $inst
                lappend next [list [[$inst findITerm Y] getNet] [expr {$sense eq "even" ? "odd" : "even"}]]
            } else {
                set box [$iterm getBBox]
                dict lappend tree_loads $sense \
                    [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set pending $next
}
foreach sense {even odd} {
    foreach point [dict get $tree_loads $sense] {
        [lindex $point 0] disconnect
    }
}
foreach inst $tree_cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The port drives one buffer beside it. The port's own net is left alone
# by repair, but the nets below it are repaired like any other.
set root_buffer [odb::dbInst_create $block $buffer_master scan_en_root]
set root_net    [odb::dbNet_create $block scan_en_root_out]
[$root_buffer findITerm A] connect $scan_en_net
[$root_buffer findITerm Y] connect $root_net
set pin [[$block findBTerm scan_en] getBBox]
$root_buffer setLocation [$pin xMin] [$pin yMin]
$root_buffer setPlacementStatus PLACED

set odd_points [dict get $tree_loads odd]
if {[llength $odd_points] > 0} {
    error "scan stitch: [llength $odd_points] pins take scan_en through an odd count of inverters"
}

# Buffers of at most 16 loads, each at the centre of the pins it drives,
# level by level until the root buffer's net takes 16 or fewer.
set tree_fanout 16
set points [dict get $tree_loads even]
set depth  0
while {[llength $points] > $tree_fanout} {
    set next  {}
    set index 0
    foreach group [scan_clusters $points $tree_fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${depth}_$index]
        set output [odb::dbNet_create $block scan_en_buffer_${depth}_${index}_out]
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    set points $next
    incr depth
}
foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $root_net
}
puts "scan_en tree: [llength $tree_cells] buffers replaced, [llength [dict get $tree_loads even]] pins, fanout at most $tree_fanout"

# ----------------------------------------------------------------------------
# Undriven buffers
# ----------------------------------------------------------------------------
# The placer may have buffered the nets that the stitching took apart, such
# as a tied scan_out. Buffers left without a driver go with their nets.
set dangling 0
set removed  1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set driven 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driven 1
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
            }
        }
        if {$driven} continue

        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
        incr dangling
        set removed 1
    }
}
puts "scan stitch: $dangling buffers without a driver removed"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set stitched 0
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set length [llength [lindex $chains $chain_index]]
    incr stitched $length
    set clock [expr {$chain_index == $hclk_chain ? "hclk" : "core_clk"}]
    if {[llength $partitions] > 0} {
        puts [format "scan chain %d  %-8s  %d partition segments, then %5d flops behind a lockup latch" \
            $chain_index $clock [llength $partitions] $length]
    } else {
        puts [format "scan chain %d  %-8s  %5d flops" $chain_index $clock $length]
    }
}
set scan_total [expr {[llength $core_flops] + [llength $hclk_flops]}]
puts "scan stitch: $stitched of $scan_total scan flops in [llength $chains] chains, $latch_count lockup latches, $se_moved scan enables joined to scan_en"
if {$stitched != $scan_total} {
    error "scan stitch: [expr {$scan_total - $stitched}] scan flops left out of the chains"
}
