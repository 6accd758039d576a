# ============================================================================
# abstract.tcl : level abstract from the routed layout
# ============================================================================

source flow/setup.tcl
read_db $build/layout/final.odb
set block [ord::get_db_block]

file mkdir $build/views
set lef_path $build/views/$level.lef

# The supply pins are the straps of the grid's pin layer, M6 across the
# partition and M7 up the top.
if {$level eq "lane_group"} {
    set strap_layer M6
    set across      0
} else {
    set strap_layer M7
    set across      1
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Each layer is closed inside, but kept exactly as drawn within 1 um of the
# edge. Blocked whole, the layers reached 23 nm past the edge, over the pins,
# and the top's router left 7,600 violations along the partitions' edges;
# with the shapes near the edge grown to merge, 12 were left at the pins.
write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $lef_path.raw

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# A parent reaches the level's supplies only through its top straps. The
# abstract also gives the rail and strap ends at the edge as supply pins,
# which the parent's grid can never join, and its closed strap layer covers
# the straps, so that no via from above may land on them. The supply pins
# keep their strap-layer shapes alone, and that layer's blockage becomes the
# bands between the straps.
set in [open $lef_path.raw]
set lines [split [read $in] "\n"]
close $in

set section  {}
set layer    {}
set straps   {}
set kept     {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
        set section [lindex $words 1]
    } elseif {$first eq "OBS"} {
        set section OBS
    } elseif {$first eq "END" && ([lindex $words 1] eq $section || ($section eq "OBS" && [llength $words] == 1))} {
        set section {}
    } elseif {$first eq "LAYER"} {
        set layer [lindex $words 1]
    }
    set supply [expr {$section eq "VDD" || $section eq "VSS"}]
    if {$first eq "RECT" && $supply} {
        if {$layer ne $strap_layer} continue
        lappend straps [lrange $words 1 4]
    }
    if {$section eq "OBS" && $layer eq $strap_layer && $first in {RECT LAYER}} continue
    if {$first eq "LAYER" && $supply && $layer ne $strap_layer} continue
    lappend kept $line
}

# Straps run along the width in the partition and up the height in the top,
# whose straps stop at the core's edge and break at each partition. Bands are
# worked out in strap coordinates, so that the top's are the partition's
# turned.
set width  [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
if {$across} {
    lassign [list $width $height] height width
}
set spans {}
foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$across} {
        lassign [list $y0 $x0 $y1 $x1] x0 y0 x1 y1
        if {$x1 - $x0 < 5.0} continue
    } elseif {$x0 > 0.001 || $x1 < $width - 0.001} {
        continue
    }
    lappend spans [list $y0 $y1]
}
if {[llength $spans] < 2} {
    error "abstract: [llength $spans] long $strap_layer supply straps found"
}
# The bands keep 0.15 um from each strap, room for a via's enclosure but not
# for a wire of the parent's.
set clearance 0.15
set bands {}
set bottom 0.0
foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    set below [expr {$y0 - $clearance}]
    if {$below > $bottom} {
        lappend bands [list $bottom $below]
    }
    set bottom [expr {max($bottom, $y1 + $clearance)}]
}
if {$bottom < $height} {
    lappend bands [list $bottom $height]
}
set bands [lmap band $bands {
    lassign $band low high
    if {$across} {
        format "     RECT  %.3f 0 %.3f %.3f ;" $low $high $width
    } else {
        format "     RECT  0 %.3f %.3f %.3f ;" $low $width $high
    }
}]

# ----------------------------------------------------------------------------
# Pin wires
# ----------------------------------------------------------------------------
# A signal pin's own wire runs on a little past the pin shape, and the
# abstract gives that piece as blockage with no net. The top's wire ends on
# the pin, and sign-off's routing check then found its end-of-line keep-out
# on that blockage 3,000 times along the partitions' edges. A small blockage
# that overlaps a pin shape on its layer, within 1 um of it, is the pin's
# own metal, so it moves into the pin.
proc abstract_box {words} {
    return [lmap value [lrange $words 1 4] {expr {double($value)}}]
}

set pin_boxes [dict create]
set section {}
set layer   {}
foreach line $kept {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
        set section [lindex $words 1]
    } elseif {$first eq "OBS"} {
        set section OBS
    } elseif {$first eq "LAYER"} {
        set layer [lindex $words 1]
    } elseif {$first eq "RECT" && $section ni {{} OBS VDD VSS}} {
        lassign [abstract_box $words] x0 y0 x1 y1
        for {set cell [expr {int($x0)}]} {$cell <= int($x1)} {incr cell} {
            dict lappend pin_boxes $layer,$cell [list $section $x0 $y0 $x1 $y1]
        }
    }
}

set moved   [dict create]
set moves   0
set section {}
set layer   {}
set written {}
foreach line $kept {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
        set section [lindex $words 1]
    } elseif {$first eq "OBS"} {
        set section OBS
    } elseif {$first eq "LAYER"} {
        set layer [lindex $words 1]
    }
    if {$section eq "OBS" && $first eq "RECT"} {
        lassign [abstract_box $words] x0 y0 x1 y1
        set owner {}
        if {$x1 - $x0 <= 1.001 && $y1 - $y0 <= 1.001 && [dict exists $pin_boxes $layer,[expr {int($x0)}]]} {
            foreach pin [dict get $pin_boxes $layer,[expr {int($x0)}]] {
                lassign $pin name px0 py0 px1 py1
                set overlap [expr {min($x1, $px1) > max($x0, $px0) && min($y1, $py1) > max($y0, $py0)}]
                set near [expr {$x0 >= $px0 - 1.0 && $x1 <= $px1 + 1.0 && $y0 >= $py0 - 1.0 && $y1 <= $py1 + 1.0}]
                if {$overlap && $near} {
                    set owner $name
                    break
                }
            }
        }
        if {$owner ne ""} {
            dict lappend moved $owner [list $layer [string trim $line]]
            incr moves
            continue
        }
    }
    lappend written $line
}

# the moved pieces close each pin's port
set kept    {}
set section {}
foreach line $written {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "PIN"} {
        set section [lindex $words 1]
    } elseif {$first eq "OBS"} {
        set section OBS
    }
    if {$words eq "END" && [dict exists $moved $section]} {
        foreach piece [dict get $moved $section] {
            lappend kept "        LAYER [lindex $piece 0] ;"
            lappend kept "          [lindex $piece 1]"
        }
        dict unset moved $section
    }
    lappend kept $line
}
if {[dict size $moved]} {
    error "abstract: no port to take the wires of [dict keys $moved]"
}
puts "abstract: $moves blockage pieces moved into the signal pins they overlap"

set out [open $lef_path w]
set in_obs 0
foreach line $kept {
    puts $out $line
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        puts $out "    LAYER $strap_layer ;"
        foreach band $bands {
            puts $out $band
        }
    }
}
close $out
file delete $lef_path.raw
puts "abstract: [llength $spans] $strap_layer supply straps, [llength $bands] $strap_layer blockage bands"
