# ============================================================================
# check_floorplan.tcl : hold a placed level to the floorplan targets
# ============================================================================

# LEVEL names the level. CHECK_DB names another database than the placement,
# and CHECK_EDIT a script that edits it before the checks.

source flow/settings.tcl

set database $build/place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set failures 0
proc verdict {ok name text} {
    if {$ok} {
        puts [format "PASS  %-14s %s" $name $text]
    } else {
        puts [format "FAIL  %-14s %s" $name $text]
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::micron}
}

# ----------------------------------------------------------------------------
# Outline, macros and cells
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [$master getName] [$inst getOrient] $rect]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells [list $inst [$master getName] [$master getType] $rect]
    }
}

proc overlap {low_a high_a low_b high_b} {
    expr {min($high_a, $high_b) - max($low_a, $low_b)}
}

proc clip_area {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set width  [overlap $x0 $x1 $bx0 $bx1]
    set height [overlap $y0 $y1 $by0 $by1]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    expr {$width * $height}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells, taps included and fill left out, over the core area that
# the macros with their row halo leave.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach macro $macros {
    lassign [lindex $macro 3] x0 y0 x1 y1
    set grown [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    set free_area [expr {$free_area - [clip_area $grown $core_box]}]
}
set cell_area 0.0
foreach cell $cells {
    lassign [lindex $cell 3] x0 y0 x1 y1
    set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$utilization <= $utilization_limit}] utilization \
    [format "%.1f%% of %.0f um2 free core (limit %.1f%%)" $utilization $free_area $utilization_limit]

# ----------------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------------
# For each macro edge, the channel runs to the nearest macro or core edge that
# faces it over some of its length. Up to plain_channel_max it must hold no
# cell, from logic_channel_min on it may hold logic, and between the two it
# is illegal.
proc facing_gap {rect side} {
    lassign $rect x0 y0 x1 y1
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    switch $side {
        east  { set gap [expr {$core_x1 - $x1}] }
        west  { set gap [expr {$x0 - $core_x0}] }
        north { set gap [expr {$core_y1 - $y1}] }
        south { set gap [expr {$y0 - $core_y0}] }
    }
    foreach other $::macros {
        lassign [lindex $other 3] ox0 oy0 ox1 oy1
        if {$ox0 == $x0 && $oy0 == $y0} continue
        switch $side {
            east {
                if {[overlap $y0 $y1 $oy0 $oy1] > 0 && $ox0 >= $x1} { set gap [expr {min($gap, $ox0 - $x1)}] }
            }
            west {
                if {[overlap $y0 $y1 $oy0 $oy1] > 0 && $ox1 <= $x0} { set gap [expr {min($gap, $x0 - $ox1)}] }
            }
            north {
                if {[overlap $x0 $x1 $ox0 $ox1] > 0 && $oy0 >= $y1} { set gap [expr {min($gap, $oy0 - $y1)}] }
            }
            south {
                if {[overlap $x0 $x1 $ox0 $ox1] > 0 && $oy1 <= $y0} { set gap [expr {min($gap, $y0 - $oy1)}] }
            }
        }
    }
    return $gap
}

proc channel_rect {rect side gap} {
    lassign $rect x0 y0 x1 y1
    switch $side {
        east  { return [list $x1 $y0 [expr {$x1 + $gap}] $y1] }
        west  { return [list [expr {$x0 - $gap}] $y0 $x0 $y1] }
        north { return [list $x0 $y1 $x1 [expr {$y1 + $gap}]] }
        south { return [list $x0 [expr {$y0 - $gap}] $x1 $y0] }
    }
}

set channel_faults {}
set channels 0
foreach macro $macros {
    lassign $macro name master orient rect
    foreach side {east west north south} {
        set gap [facing_gap $rect $side]
        if {$gap <= 0.001} continue
        incr channels
        if {$gap > $plain_channel_max + 0.001 && $gap < $logic_channel_min - 0.001} {
            lappend channel_faults [format "%s %s side: %.2f um channel" $name $side $gap]
        } elseif {$gap <= $plain_channel_max} {
            set area [channel_rect $rect $side $gap]
            foreach cell $cells {
                if {[clip_area [lindex $cell 3] $area] > 0} {
                    lappend channel_faults [format "%s %s side: cell %s in a %.2f um plain channel" \
                        $name $side [[lindex $cell 0] getName] $gap]
                    break
                }
            }
        }
    }
}
verdict [expr {[llength $channel_faults] == 0}] channels \
    [format "%d macro channels, plain up to %.0f um and empty, logic from %.0f um" \
        $channels $plain_channel_max $logic_channel_min]
foreach fault $channel_faults {
    puts "      $fault"
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# The SRAMs' pins lie on their west edge, so R0 faces west and MY faces east.
# A pin edge must open onto a logic channel. Partitions stand in R0.
set orient_faults {}
foreach macro $macros {
    lassign $macro name master orient rect
    if {$master eq "lane_group"} {
        if {$orient ne "R0"} {
            lappend orient_faults "$name is $orient"
        }
        continue
    }
    switch $orient {
        R0      { set pin_side west }
        MY      { set pin_side east }
        default {
            lappend orient_faults "$name is $orient"
            continue
        }
    }
    set gap [facing_gap $rect $pin_side]
    if {$gap < $logic_channel_min - 0.001} {
        lappend orient_faults [format "%s (%s) pins face %.2f um on the %s" $name $orient $gap $pin_side]
    }
}
verdict [expr {[llength $orient_faults] == 0}] orientation \
    "[llength $macros] macros, pins facing logic channels"
foreach fault $orient_faults {
    puts "      $fault"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc expected_side {name} {
    if {$::level eq "lane_group"} {
        if {[string match fill_* $name] || [string match op_* $name]} {
            return north
        }
        return south
    }
    switch -glob -- $name {
        fill_*  { return north }
        res_*   { return south }
        default { return west }
    }
}

set pin_faults {}
set pin_count 0
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set die [$block getDieArea]
            set distances [dict create \
                west  [expr {$x - [um [$die xMin]]}] \
                east  [expr {[um [$die xMax]] - $x}] \
                south [expr {$y - [um [$die yMin]]}] \
                north [expr {[um [$die yMax]] - $y}]]
            set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
            if {$side ne [expected_side $name]} {
                lappend pin_faults "$name on the $side edge"
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_routing_layer] getRoutingLevel]} {
                lappend pin_faults "$name on [$layer getName]"
            }
            if {$level eq "stack_vpu" && $name eq "core_clk" && $y > 10.0} {
                lappend pin_faults [format "core_clk %.1f um from the southwest corner" $y]
            }
        }
    }
}
verdict [expr {[llength $pin_faults] == 0}] pins "$pin_count signal pins on their edges and layers"
foreach fault [lrange $pin_faults 0 19] {
    puts "      $fault"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Supply wires stop at the level's top layer too.
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set layer_faults {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend layer_faults "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
verdict [expr {[llength $layer_faults] == 0}] layers "supply wires and pins up to $top_routing_layer"
foreach fault [lsort -unique $layer_faults] {
    puts "      $fault"
}

# ----------------------------------------------------------------------------
# Threshold mix and scan flops
# ----------------------------------------------------------------------------
set logic 0
set slvt 0
set plain_flops {}
foreach cell $cells {
    lassign $cell inst master type
    if {$type eq "CORE_WELLTAP"} continue
    incr logic
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[regexp {^(DFFH|DFFL)} $master]} {
        lappend plain_flops [$inst getName]
    }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
verdict [expr {$share <= $slvt_share_limit}] threshold \
    [format "SLVT %.1f%% of %d cells (limit %.0f%%)" $share $logic $slvt_share_limit]
verdict [expr {[llength $plain_flops] == 0}] scan \
    "[llength $plain_flops] flops without scan, reset synchronizers aside"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures of 7"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
