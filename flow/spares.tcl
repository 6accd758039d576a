# ============================================================================
# spares.tcl : spare-cell clusters placed against the logic
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents and targets
# ----------------------------------------------------------------------------
# One set holds one gate of each kind. All inputs of a gate go to the same
# constant, and both constants stand in every cluster, so that an ECO can take
# a 0 or a 1 from a routed tie net close by.
set spare_set {
    nand2  NAND2x2_ASAP7_75t_R  high
    nor2   NOR2x2_ASAP7_75t_R   low
    inv    INVx2_ASAP7_75t_R    low
    aoi22  AOI22x1_ASAP7_75t_R  high
    oai22  OAI22x1_ASAP7_75t_R  low
    xor2   XOR2x2_ASAP7_75t_R   high
    buf    BUFx4_ASAP7_75t_R    low
}
set spare_flop  SDFHx1_ASAP7_75t_R
set tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
# The top's logic lies in thin strips, so covering it takes about 300
# clusters, and two sets each already give several times the 2% bar there.
set minimum_sets [expr {$level eq "stack_vpu" ? 2 : 3}]

# Repair, the clock tree and hold buffers add cells after this point (6.5%
# of area up to the tree in the partition), so the share falls by about 4%
# of itself by the end (2.2% set gave 2.12% after routing). It is set at
# 2.1% for about 2.02% at the end. The partition's cells grew by 93 um2 with
# the sequencer's padding runs, and at 2.2% it came out just over its 62%
# utilization target, at 2.5% at 62.2%. Ties are not counted as spare area.
set spare_share  2.1
set grid_pitch   20.0
# Clusters are kept within 18 um of every cell and row point, which leaves
# the rest of the 25 um limit to the row sampling, the cluster's own spread
# and legalization.
set cover_radius 18.0
# inputs on one tie net
set tie_fanout   20
set cluster_width 4.32

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: $level already holds spare cells"
    }
}

# ----------------------------------------------------------------------------
# Placed logic and free rows
# ----------------------------------------------------------------------------
# Taps stand in every row, also where no logic is, so they neither seat a
# cluster nor count as cells to cover. Repair, the clock tree and the ECO
# add cells after this step wherever a row is free, so the rows are sampled
# every row_step and covered too.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {$type eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend logic [expr {([$box xMin] + [$box xMax]) / (2.0 * $micron)}] \
                  [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]
}
if {[llength $logic] == 0} {
    error "spares: $level has no placed logic"
}

set row_step 4.0
set row_points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $micron}]
    set x1 [expr {double([$box xMax]) / $micron}]
    set y  [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + $row_step}]} {
        lappend row_points $x $y
    }
    lappend row_points $x1 $y
}

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------
# On a grid of at most grid_pitch, each bin that holds logic gets a cluster on
# the logic cell closest to the bin's centre, and a bin with free rows only
# gets one on the row point closest to it.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $grid_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $grid_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]

proc seat_points {points name} {
    upvar $name seat
    foreach {x y} $points {
        set column [expr {min($::columns - 1, int(($x - $::core_x0) / $::pitch_x))}]
        set row    [expr {min($::rows - 1, int(($y - $::core_y0) / $::pitch_y))}]
        set dx [expr {$x - ($::core_x0 + ($column + 0.5) * $::pitch_x)}]
        set dy [expr {$y - ($::core_y0 + ($row + 0.5) * $::pitch_y)}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {![info exists seat($column,$row)] || $distance < [lindex $seat($column,$row) 0]} {
            set seat($column,$row) [list $distance $x $y]
        }
    }
}
seat_points $logic logic_seat
seat_points $row_points row_seat
foreach key [array names row_seat] {
    if {![info exists logic_seat($key)]} {
        set logic_seat($key) $row_seat($key)
    }
}
set sites {}
foreach key [lsort -dictionary [array names logic_seat]] {
    lappend sites [lrange $logic_seat($key) 1 2]
}

# Points that the grid leaves farther than cover_radius from every site get
# a site of their own, one at a time, until every point is covered.
proc site_bucket {x y} {
    list [expr {int(floor($x / $::cover_radius))}] [expr {int(floor($y / $::cover_radius))}]
}
proc covered {x y} {
    lassign [site_bucket $x $y] bx by
    set limit [expr {$::cover_radius * $::cover_radius}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![info exists ::site_grid($i,$j)]} continue
            foreach {sx sy} $::site_grid($i,$j) {
                if {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y) <= $limit} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach site $sites {
    lassign $site x y
    lappend site_grid([join [site_bucket $x $y] ,]) $x $y
}

set grid_sites [llength $sites]
set open {}
foreach {x y} [concat $logic $row_points] {
    if {![covered $x $y]} {
        lappend open $x $y
    }
}
while {[llength $open] > 0} {
    lassign $open x y
    lappend sites [list $x $y]
    lappend site_grid([join [site_bucket $x $y] ,]) $x $y
    set left {}
    foreach {x y} [lrange $open 2 end] {
        if {![covered $x $y]} {
            lappend left $x $y
        }
    }
    set open $left
}
set clusters [llength $sites]

# ----------------------------------------------------------------------------
# Cluster size
# ----------------------------------------------------------------------------
# Spares count in the level's area too, so the share s of the final area
# needs s / (1 - s) of the present one.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    expr {double([$master getWidth]) * [$master getHeight] / ($::micron * $::micron)}
}
set set_area 0.0
foreach {kind master constant} $spare_set {
    set set_area [expr {$set_area + [master_area $master]}]
}
set flop_area [master_area $spare_flop]

# The sets are shared out evenly, the first clusters taking one more.
set needed [expr {$spare_share / (100.0 - $spare_share) * $cell_area}]
set total_sets [expr {int(ceil(($needed - 2 * $clusters * $flop_area) / $set_area))}]
set total_sets [expr {max($total_sets, $minimum_sets * $clusters)}]

# ----------------------------------------------------------------------------
# Nets of the spare flops
# ----------------------------------------------------------------------------
# The flops hang on the ports' own nets, ahead of any clock gate, so that
# they keep a free-running clock. SI and QN are left to the scan stitch.
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares: no $name port in $::level"
    }
    $port getNet
}
set flop_nets [dict create \
    ff_core [port_net core_clk] \
    ff_hclk [port_net hclk]]
set scan_en [port_net scan_en]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
proc signal_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc tie_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "spares: [$master getName] has no output"
}

set db [ord::get_db]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
set gates 0
set flops 0
set ties 0
set spare_area 0.0
set tie_area 0.0
set tie_nets {}

for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lassign [lindex $sites $cluster] anchor_x anchor_y

    # gates and flops by the constant on their inputs
    set sets [expr {$total_sets / $clusters + ($cluster < $total_sets % $clusters)}]
    set loads [dict create low {} high {}]
    for {set index 0} {$index < $sets} {incr index} {
        foreach {kind master_name constant} $spare_set {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
            dict lappend loads $constant [list $inst [signal_inputs $master]]
            incr gates
        }
    }
    foreach {kind clock} $flop_nets {
        set inst [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${cluster}_$kind]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_en
        dict lappend loads low [list $inst D]
        incr flops
    }

    # tie cells, each with up to tie_fanout inputs, in front of their loads
    set order {}
    dict for {constant groups} $loads {
        set tie_master [$db findMaster [dict get $tie_masters $constant]]
        set count 0
        set number 0
        set net NULL
        foreach group $groups {
            lassign $group inst pins
            if {$net eq "NULL" || $count + [llength $pins] > $tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_${constant}_$number]
                set net [odb::dbNet_create $block spare_${cluster}_${constant}_$number]
                [$tie findITerm [tie_output $tie_master]] connect $net
                lappend tie_nets $net
                lappend order [$tie getName]
                set count 0
                incr number
                incr ties
            }
            foreach pin $pins {
                [$inst findITerm $pin] connect $net
            }
            incr count [llength $pins]
            lappend order [$inst getName]
        }
    }

    # Rows of cluster_width around the anchor, taking turns above and below
    # it. The detailed placer legalizes them among the logic.
    set x [expr {$anchor_x - $cluster_width / 2}]
    set line 0
    foreach name $order {
        set inst [$block findInst $name]
        set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
        if {$x + $width > $anchor_x + $cluster_width / 2} {
            set x [expr {$anchor_x - $cluster_width / 2}]
            incr line
        }
        set step [expr {($line + 1) / 2 * ($line % 2 ? 1 : -1)}]
        set y [expr {$anchor_y + $step * $row_height}]
        set x_site [expr {round((min(max($x, $core_x0), $core_x1 - $width) - $core_x0) / $site_width)}]
        set y_row  [expr {round((min(max($y, $core_y0), $core_y1 - $row_height) - $core_y0) / $row_height)}]
        $inst setLocation [expr {round(($core_x0 + $x_site * $site_width) * $micron)}] \
                          [expr {round(($core_y0 + $y_row * $row_height) * $micron)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        if {[string match *_tie_* $name]} {
            set tie_area [expr {$tie_area + $width * $row_height}]
        } else {
            set spare_area [expr {$spare_area + $width * $row_height}]
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------------
# Gates, ties and tie nets are marked once they are wired, because odb
# refuses to connect a marked instance. Flops stay free, since the tree
# builder must hang their clock pins on its leaves.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
    if {![string match *_ff_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
if {$open_supplies > 0} {
    error "spares: $open_supplies supply pins left open"
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set share [expr {100.0 * $spare_area / ($cell_area + $spare_area + $tie_area)}]
puts [format "spares: %d clusters (%d on the %.1f x %.1f um grid), %d sets of gates" \
    $clusters $grid_sites $pitch_x $pitch_y $total_sets]
puts [format "spares: %d gates, %d flops, %d ties on %d tie nets" $gates $flops $ties [llength $tie_nets]]
puts [format "spares: %.1f um2 of %.1f um2, %.2f%% of the cell area" \
    $spare_area [expr {$cell_area + $spare_area + $tie_area}] $share]
