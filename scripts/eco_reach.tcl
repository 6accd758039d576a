# ============================================================================
# eco_reach.tcl : spare cells within reach of each late change
# ============================================================================

# LEVEL names the level, ECO_DEF another layout than the final one, and
# ECO_REACH the reach in um. A cone lists the cells that its gates join and
# the spares it needs by kind. Spares are shared out cone by cone, nearest
# first, so that no spare is counted twice.

source flow/views.tcl

set def_file [expr {[info exists ::env(ECO_DEF)] ? $::env(ECO_DEF) : "$build/layout/final.def"}]
set reach    [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 40.0}]

# ----------------------------------------------------------------------------
# Cones of revision B
# ----------------------------------------------------------------------------
# Needs come from mapping each change's logic onto the spare kinds (the ECO
# cones of the eco folder). Patterns are matched against names without
# brackets and escapes (g_lane0 for g_lane\[0\]).
set cones {}
if {$level eq "lane_group"} {
    for {set lane 0} {$lane < 4} {incr lane} {
        set prefix "g_lane$lane.u_lane"
        lappend cones "zero_count lane $lane" \
            [list $prefix.u_sequencer.current_zero* $prefix.u_gather.g1_row_end* $prefix.u_results.reserved*] \
            {nand2 3 inv 3}
    }
} else {
    lappend cones "partial_flag core_clk" \
        {u_regs.u_file.op_err_flag* u_regs.u_file.fill_err_flag* u_regs.u_handshake.ack_rdata10* u_regs.u_file.partial_seen*} \
        {nand2 2 nor2 4 inv 4 ff_core 1}
    lappend cones "partial_flag hclk" \
        {u_regs.u_ahb.req_wdata9* u_regs.u_ahb.state*} \
        {nand2 1 nor2 1 inv 2 oai22 1 buf 3 ff_hclk 1}
}
if {[info exists ::env(ECO_EDIT)]} {
    source $::env(ECO_EDIT)
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_def $def_file
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# spares by kind, from their names spare_<cluster>_<kind>_<index> and
# spare_<cluster>_ff_<clock>
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_(ff_core|ff_hclk|[a-z0-9]+)(_[0-9]+)?$} $name -> kind]} continue
    if {[string match tie* $kind]} continue
    set box [$inst getBBox]
    lappend spares($kind) [list $name \
        [expr {([$box xMin] + [$box xMax]) / (2.0 * $micron)}] \
        [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]]
    incr spare_count
}
puts [format "reach: %s, %d spares, reach %.0f um" $def_file $spare_count $reach]
foreach kind [lsort [array names spares]] {
    puts [format "reach: %-8s %5d in the level" $kind [llength $spares($kind)]]
}

# ----------------------------------------------------------------------------
# Share out
# ----------------------------------------------------------------------------
set failed 0
foreach {cone patterns needs} $cones {
    set anchors {}
    foreach pattern $patterns {
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ {} [ {} ] {}} [$inst getName]]]} {
                set box [$inst getBBox]
                lappend anchors [expr {([$box xMin] + [$box xMax]) / (2.0 * $micron)}] \
                                [expr {([$box yMin] + [$box yMax]) / (2.0 * $micron)}]
            }
        }
    }
    if {[llength $anchors] == 0} {
        puts "FAIL  $cone: no cell matches $patterns"
        incr failed
        continue
    }
    set xs {}
    set ys {}
    foreach {x y} $anchors {
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    puts [format "cone  %-24s %3d cells in x %.1f to %.1f, y %.1f to %.1f um" $cone \
        [expr {[llength $anchors] / 2}] [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]

    foreach {kind count} $needs {
        if {![info exists spares($kind)]} {
            puts "FAIL  $cone: the level has no $kind spare"
            incr failed
            continue
        }
        # distance of each free spare to the nearest cell of the cone
        set ranked {}
        foreach spare $spares($kind) {
            lassign $spare name sx sy
            if {[info exists used($name)]} continue
            set best 1e9
            foreach {x y} $anchors {
                set d [expr {hypot($sx - $x, $sy - $y)}]
                if {$d < $best} {
                    set best $d
                }
            }
            lappend ranked [list $best $name]
        }
        set ranked [lsort -real -index 0 $ranked]
        set within 0
        foreach entry $ranked {
            if {[lindex $entry 0] <= $reach} {
                incr within
            }
        }
        set taken [lrange $ranked 0 [expr {$count - 1}]]
        foreach entry $taken {
            set used([lindex $entry 1]) 1
        }
        set farthest [lindex $taken end 0]
        set verdict [expr {[llength $taken] == $count && $farthest <= $reach ? "ok  " : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts [format "%s  %-24s %-8s need %2d, %3d free within %.0f um, farthest taken %.1f um (%s)" \
            $verdict $cone $kind $count $within $reach $farthest [lindex $taken end 1]]
    }
}

if {$failed > 0} {
    puts "REACH FAILED ($failed)"
    exit 1
}
puts "REACH PASSED"
exit 0
