# ============================================================================
# eco_map.tcl : late-change cones placed onto free spare cells
# ============================================================================

source flow/settings.tcl
source flow/views.tcl

set source_db $::env(ECO_SOURCE_DB)
set cone_dir  $::env(ECO_CONE_DIR)
set plan_file $::env(ECO_PLAN)
set ports     eco/cones/$level.ports

read_db $source_db
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::micron)}] \
         [expr {([$box yMin] + [$box yMax]) / (2.0 * $::micron)}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco_map: no net $name in $::level"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Port bindings
# ----------------------------------------------------------------------------
# A cone input reads a net, or the net on an instance pin, or a spare flop's
# output. A cone output takes over the loads of a net, which keeps its driver
# and feeds the cone, or drives a spare flop's data pin.
set bindings [dict create]
set delays {}
proc bind {cone port kind args} {
    dict set ::bindings $cone $port [list $kind {*}$args]
}
# spare buffers in front of a cone input, for hold
proc delay {cone port buffers} {
    lappend ::delays $cone $port $buffers
}
# objects of the patched netlist, read by the cone cut alone
proc patched {cone port kind args} {}
source $ports
if {[dict size $bindings] == 0} {
    error "eco_map: $ports binds no cone"
}

# ----------------------------------------------------------------------------
# Cone netlists
# ----------------------------------------------------------------------------
# Each cone is the synthesized netlist of one change on the spare masters.
# Continuous assignments would need a cell of their own, so they fail.
set gates {}
foreach cone [dict keys $bindings] {
    set path $cone_dir/$cone.v
    if {![file exists $path]} {
        error "eco_map: no cone netlist $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp {\massign\M} $text]} {
        error "eco_map: $path holds an assignment"
    }
    set count 0
    foreach {all master name pins} [regexp -all -inline \
            {\n\s*(\w+)\s+(\\?\S+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\)\s*;} $text] {
        set connections {}
        foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
            lappend connections $pin $net
        }
        lappend gates [list $cone $name $master $connections]
        incr count
    }
    if {$count == 0} {
        error "eco_map: $path holds no cells"
    }
    puts [format "eco_map: cone %-20s %3d cells" $cone $count]
}

# A delayed input reaches the cone's gates through a chain of spare buffers,
# whose nets are new.
set buffer_master ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_buf_[0-9]+$} [$inst getName]]} {
        set buffer_master [[$inst getMaster] getName]
        break
    }
}
foreach {cone port buffers} $delays {
    if {$buffer_master eq ""} {
        error "eco_map: $level has no spare buffers"
    }
    set delayed "$port@$buffers"
    set rewired {}
    foreach gate $gates {
        lassign $gate gate_cone name master connections
        if {$gate_cone eq $cone} {
            set renamed {}
            foreach {pin cone_net} $connections {
                lappend renamed $pin [expr {$cone_net eq $port ? $delayed : $cone_net}]
            }
            set connections $renamed
        }
        lappend rewired [list $gate_cone $name $master $connections]
    }
    set gates $rewired
    set input $port
    for {set stage 1} {$stage <= $buffers} {incr stage} {
        lappend gates [list $cone "hold_${port}_$stage" $buffer_master [list A $input Y "$port@$stage"]]
        set input "$port@$stage"
    }
}

# A bound input whose driver is far from the cone's spares reaches the cone
# through a chain of spare buffers, placed on the line from the driver to the
# cone, so that no stretch of the new wiring is longer than its share.
set repeats {}
set repeat_stage [dict create]
proc repeat {cone port buffers} {
    lappend ::repeats $cone $port $buffers
}
if {[file exists eco/cones/$level.repeat]} {
    source eco/cones/$level.repeat
}
foreach {cone port buffers} $repeats {
    if {$buffer_master eq ""} {
        error "eco_map: $level has no spare buffers"
    }
    if {![dict exists $bindings $cone $port]} {
        error "eco_map: $cone has no bound input $port to repeat"
    }
    set repeated "$port@r$buffers"
    set rewired {}
    foreach gate $gates {
        lassign $gate gate_cone name master connections
        if {$gate_cone eq $cone} {
            set renamed {}
            foreach {pin cone_net} $connections {
                lappend renamed $pin [expr {$cone_net eq $port ? $repeated : $cone_net}]
            }
            set connections $renamed
        }
        lappend rewired [list $gate_cone $name $master $connections]
    }
    set gates $rewired
    set input $port
    for {set stage 1} {$stage <= $buffers} {incr stage} {
        set name "repeat_${port}_$stage"
        lappend gates [list $cone $name $buffer_master [list A $input Y "$port@r$stage"]]
        dict set repeat_stage $cone $name [list $port $stage $buffers]
        set input "$port@r$stage"
    }
}

# ----------------------------------------------------------------------------
# Design nets of the cone nets
# ----------------------------------------------------------------------------
# Bound ports take the net named by their binding, and every other cone net
# is a new net. A new output net is named after the net whose loads it takes.
set new_nets {}
set moved_loads {}
set flop_pins {}
set net_of [dict create]
set new_index 0
foreach gate $gates {
    lassign $gate cone name master connections
    foreach {pin cone_net} $connections {
        if {[dict exists $net_of $cone $cone_net]} continue
        if {[regexp {^1'b[01]$} $cone_net]} {
            error "eco_map: $cone ties $name/$pin to a constant"
        }
        if {![dict exists $bindings $cone $cone_net]} {
            set design_net eco_${cone}_[incr new_index]
            lappend new_nets $design_net
            dict set net_of $cone $cone_net $design_net
            continue
        }
        set binding [dict get $bindings $cone $cone_net]
        switch -- [lindex $binding 0] {
            net {
                set design_net [[find_net [lindex $binding 1]] getName]
            }
            pin {
                lassign $binding kind inst_name pin_name
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                    error "eco_map: no pin $inst_name/$pin_name"
                }
                set net [[$inst findITerm $pin_name] getNet]
                if {$net eq "NULL"} {
                    error "eco_map: $inst_name/$pin_name is on no net"
                }
                set design_net [$net getName]
            }
            loads {
                set old [find_net [lindex $binding 1]]
                set design_net [$old getName]_b
                lappend new_nets $design_net
                lappend moved_loads [$old getName] $design_net
            }
            flop {
                lassign $binding kind role flop_kind flop_pin
                if {$flop_pin eq "D"} {
                    set design_net eco_${role}_d
                    lappend new_nets $design_net
                } else {
                    set design_net eco_${role}_q
                }
                lappend flop_pins $role $flop_kind $flop_pin $design_net $cone
            }
            default {
                error "eco_map: binding [lindex $binding 0] of $cone $cone_net is unknown"
            }
        }
        dict set net_of $cone $cone_net $design_net
    }
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every signal input sits on a tie net of the spare
# clusters and its output drives nothing. Flops are free while D is tied.
proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$net getName]]}
}
set free_gates [dict create]
set free_flops [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_([a-z0-9]+(?:_[a-z]+)?)(?:_[0-9]+)?$} $name -> kind]} continue
    if {[string match tie* $kind]} continue
    if {[string match ff_* $kind]} {
        if {[on_tie [$inst findITerm D]]} {
            dict lappend free_flops $kind [list $name {*}[center $inst]]
        }
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                set free 0
            }
        } elseif {![on_tie $iterm]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_gates [[$inst getMaster] getName] [list $name {*}[center $inst]]
    }
}

# ----------------------------------------------------------------------------
# Groups and their anchors
# ----------------------------------------------------------------------------
# Gates that share a new net form a group, which is placed on spares around
# the cells of its bound nets. Nets of more than anchor_fanout pins (resets)
# are left out of the anchor, since their cells spread over the level.
set anchor_fanout 24
proc group_of {gate} {
    while {$::parent($gate) ne $gate} {
        set gate $::parent($gate)
    }
    return $gate
}
set index 0
foreach gate $gates {
    set parent($index) $index
    incr index
}
set index 0
foreach gate $gates {
    lassign $gate cone name master connections
    foreach {pin cone_net} $connections {
        set design_net [dict get $net_of $cone $cone_net]
        if {[info exists first_user($design_net)]} {
            set parent([group_of $index]) [group_of $first_user($design_net)]
        } else {
            set first_user($design_net) $index
        }
    }
    incr index
}

set index 0
foreach gate $gates {
    lassign $gate cone name master connections
    set group [group_of $index]
    foreach {pin cone_net} $connections {
        set design_net [dict get $net_of $cone $cone_net]
        set old $design_net
        foreach {from to} $moved_loads {
            if {$to eq $design_net} {
                set old $from
            }
        }
        set net [$block findNet $old]
        if {$net eq "NULL" || [llength [$net getITerms]] > $anchor_fanout} continue
        foreach iterm [$net getITerms] {
            lappend anchor($group) {*}[center [$iterm getInst]]
        }
    }
    incr index
}

# ----------------------------------------------------------------------------
# Nearest free spare of each gate
# ----------------------------------------------------------------------------
proc take_nearest {pool_name kind x y} {
    upvar $pool_name pool
    if {![dict exists $pool $kind] || [llength [dict get $pool $kind]] == 0} {
        error "eco_map: no free $kind spare left"
    }
    set best -1
    set best_distance 1e9
    set position 0
    foreach spare [dict get $pool $kind] {
        lassign $spare name sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    set spare [lindex [dict get $pool $kind] $best]
    dict set pool $kind [lreplace [dict get $pool $kind] $best $best]
    list [lindex $spare 0] $best_distance
}

set plan {}
set used 0
set index 0
foreach gate $gates {
    lassign $gate cone name master connections
    set group [group_of $index]
    incr index
    if {![info exists anchor($group)]} {
        error "eco_map: $cone $name has no placed cell on its nets"
    }
    set x 0.0
    set y 0.0
    foreach {px py} $anchor($group) {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set points [expr {[llength $anchor($group)] / 2}]
    set x [expr {$x / $points}]
    set y [expr {$y / $points}]
    set group_center($group) [list $x $y]
    if {[dict exists $repeat_stage $cone $name]} {
        lassign [dict get $repeat_stage $cone $name] port stage buffers
        set net [find_net [dict get $net_of $cone $port]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco_map: the repeated net [$net getName] has no cell driver"
        }
        lassign [center $driver] driver_x driver_y
        set fraction [expr {double($stage) / ($buffers + 1)}]
        set x [expr {$driver_x + ($x - $driver_x) * $fraction}]
        set y [expr {$driver_y + ($y - $driver_y) * $fraction}]
    }
    lassign [take_nearest free_gates $master $x $y] spare distance
    incr used
    lappend plan [list use $spare $cone $name $master [format %.1f $distance]]
    foreach {pin cone_net} $connections {
        lappend plan [list connect $spare $pin [dict get $net_of $cone $cone_net]]
    }
}

# Each flop is taken near the group that drives its data pin.
set flop_spare [dict create]
foreach {role flop_kind flop_pin design_net cone} $flop_pins {
    if {$flop_pin ne "D"} continue
    set group [group_of $first_user($design_net)]
    lassign $group_center($group) x y
    lassign [take_nearest free_flops $flop_kind $x $y] spare distance
    dict set flop_spare $role $spare
    incr used
    lappend plan [list use $spare $cone $role $flop_kind [format %.1f $distance]]
    lappend plan [list connect $spare D $design_net]
}

# A flop's output net is the one that the scan stitch gave it, which the
# cone's gates join.
foreach {role flop_kind flop_pin design_net cone} $flop_pins {
    if {$flop_pin eq "D"} continue
    if {![dict exists $flop_spare $role]} {
        error "eco_map: flop $role has no data pin in any cone"
    }
    set iterm [[$block findInst [dict get $flop_spare $role]] findITerm $flop_pin]
    if {[$iterm getNet] eq "NULL"} {
        error "eco_map: [dict get $flop_spare $role]/$flop_pin is on no net"
    }
    set flop_net [[$iterm getNet] getName]
    set rewritten {}
    foreach line $plan {
        if {[lindex $line 0] eq "connect" && [lindex $line 3] eq $design_net} {
            set line [lreplace $line 3 3 $flop_net]
        }
        lappend rewritten $line
    }
    set plan $rewritten
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
file mkdir [file dirname $plan_file]
set file [open $plan_file w]
puts $file "# ECO plan of $level from $source_db, $used spares"
foreach net [lsort -unique $new_nets] {
    puts $file [list create $net]
}
foreach {from to} $moved_loads {
    puts $file [list loads $from $to]
}
foreach line $plan {
    puts $file $line
}
close $file
foreach line $plan {
    if {[lindex $line 0] eq "use"} {
        puts [format "eco_map: %-24s %-28s %-6s %s um" [lindex $line 1] "[lindex $line 2] [lindex $line 3]" [lindex $line 4] [lindex $line 5]]
    }
}
puts "eco_map: $used spares, plan in $plan_file"
