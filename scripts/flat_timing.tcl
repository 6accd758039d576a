# ============================================================================
# flat_timing.tcl : top and partition copies timed flat
# ============================================================================

source flow/settings.tcl
if {$level ne "stack_vpu"} {
    error "flat timing runs at stack_vpu, not $level"
}
set corner    $::env(CORNER)
set processes {slow SS fast FF}
if {![dict exists $processes $corner]} {
    error "CORNER must be slow or fast, not $corner"
}
set process [dict get $processes $corner]
set kit_lib $kit/lib/NLDM

set failures 0

proc fail {message} {
    global corner failures
    puts "FLAT $corner FAIL $message"
    incr failures
}

proc require_file {path} {
    global corner
    if {![file readable $path]} {
        puts "FLAT $corner FAIL missing $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Trial settings
# ----------------------------------------------------------------------------
# Each of these serves trials and the bad-input cases only, and a run that
# uses one never gives a PASS. FLAT_NO_SPEF=1 times the netlists without
# wires, FLAT_MODES narrows the modes, and FLAT_EDIT names a Tcl file that is
# sourced after each mode's constraints. FLAT_SDC names a folder that
# stands in for constraints/, for the bad-input cases.
set trial {}
set use_spef 1
if {[info exists ::env(FLAT_NO_SPEF)] && [string is true -strict $::env(FLAT_NO_SPEF)]} {
    set use_spef 0
    lappend trial "no parasitics"
    puts "FLAT $corner note FLAT_NO_SPEF is set: no parasitics are read, so no figure here is a sign-off figure"
}
set modes {func capture shift}
if {[info exists ::env(FLAT_MODES)] && [llength $::env(FLAT_MODES)] && $::env(FLAT_MODES) ne $modes} {
    set modes $::env(FLAT_MODES)
    lappend trial "modes $modes only"
}
set sdc_folder constraints
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc_folder $::env(FLAT_SDC)
    lappend trial "constraints from $sdc_folder"
}
set edit ""
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
    set edit $::env(FLAT_EDIT)
    require_file $edit
    lappend trial "edited by $edit"
}

# ----------------------------------------------------------------------------
# Limits and cell classes
# ----------------------------------------------------------------------------
set insertion_limit 650.0
set skew_limit      120.0
set physical_only   {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$}
set tie_cells       {^TIE(HI|LO)x\d+_ASAP7_75t_(R|L|SL)$}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Cells of the corner, and SRAMs by their typical view, which the
# constraints derate. The partition's own timing view is not read.
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries $kit_lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    lappend libraries $kit_lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend libraries $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend libraries $kit_lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend libraries $kit_lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256} {
    lappend libraries $kit_lib/$macro.lib
}

set top_netlist       $build/layout/final.v
set top_spef          $build/layout/final.spef
set partition_netlist $partition_build/layout/final.v
set partition_spef    $partition_build/layout/final.spef

foreach path [concat $libraries [list $top_netlist $partition_netlist]] {
    require_file $path
}
if {$use_spef} {
    require_file $top_spef
    require_file $partition_spef
}
foreach mode $modes {
    require_file $sdc_folder/${level}_$mode.sdc
    require_file $sdc_folder/${level}_common.sdc
}

foreach library $libraries {
    read_liberty $library
}
# the partition's module replaces any empty one in the top netlist
read_verilog $top_netlist
read_verilog $partition_netlist

# trials keep their path reports apart
set report_dir $build/reports/flat
if {[llength $trial]} {
    set report_dir $build/reports/flat_trial
}
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
proc unannotated_count {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "unparsed annotation report: $text"
    }
    return $count
}

# Each mode links the design afresh, because linking is the one way to drop
# the previous mode's constraints in every timer.
proc load_design {} {
    global level use_spef top_spef partition_spef physical_only tie_cells corner partitions

    link_design $level

    set partitions [get_cells -filter "ref_name == lane_group" *]
    if {![llength $partitions]} {
        fail "no lane_group instance in the top netlist"
    }
    # a partition copy without its module shows here as a lane_group box
    set unlinked {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        if {[get_property $inst liberty_cell] ni {"" NULL}} continue
        if {[regexp $physical_only [get_property $inst ref_name]]} continue
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
    if {[llength $unlinked]} {
        fail "unlinked instances ([llength $unlinked]): [join [lrange $unlinked 0 9] {, }]"
    }

    if {!$use_spef} {
        return
    }

    # every file must take drivers off the unannotated count
    set before [unannotated_count]
    read_spef $top_spef
    set after [unannotated_count]
    if {$after >= $before} {
        fail "$top_spef annotates no driver"
    }
    puts "FLAT $corner spef top annotated [expr {$before - $after}]"
    foreach inst $partitions {
        set path [get_full_name $inst]
        set before $after
        read_spef -path $path $partition_spef
        set after [unannotated_count]
        if {$after >= $before} {
            fail "$partition_spef annotates no driver in $path"
        }
        puts "FLAT $corner spef $path annotated [expr {$before - $after}]"
    }

    # Drivers left without wires must have no load. Tie cells are let
    # through, because a constant net has no timing.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set loaded {}
    set partial 0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {Found (\d+) partially unannotated} $line -> partial]} {
            set section partial
        } elseif {[regexp {Found \d+ unannotated} $line]} {
            set section none
        } elseif {$section eq "none" && [string trim $line] ne ""} {
            set name [string trim $line]
            if {[llength [get_ports -quiet $name]]} {
                # a port's net carries its name
                set net [get_nets -quiet $name]
            } else {
                set pin [get_pins -quiet $name]
                if {![llength $pin]} {
                    lappend loaded "$name (not found)"
                    continue
                }
                if {[regexp $tie_cells [get_property [get_cells -of_objects $pin] ref_name]]} continue
                set net [get_nets -quiet -of_objects $pin]
            }
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend loaded $name
            }
        }
    }
    if {[llength $loaded]} {
        fail "loaded drivers without parasitics ([llength $loaded]): [join [lrange $loaded 0 9] {, }]"
    }
    if {$partial} {
        fail "drivers with part of their parasitics ($partial)"
    }
}

# ----------------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------------
# The latency of a pin is taken midway between its early and late arrival,
# which removes the symmetric OCV derates. An inverted pin takes the falling
# pin edge, which carries the rising edge of the port. Returns "" where the
# arrival cannot be read.
proc pin_latency {clock pin} {
    # OpenSTA runs the body in its own frame, so the pin goes in by value
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [expr {($rise_early + $rise_late) / 2.0}]
    }
    if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [expr {($fall_early + $fall_late) / 2.0}]
    }
    return ""
}

proc insertion_delay {clock} {
    global corner insertion_limit skew_limit
    set latest  ""
    set earliest ""
    set count 0
    set unparsed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latency [pin_latency $clock $pin]
        if {$latency eq ""} {
            incr unparsed
            continue
        }
        incr count
        if {$latest eq "" || $latency > [lindex $latest 0]} {
            set latest [list $latency [get_full_name $pin]]
        }
        if {$earliest eq "" || $latency < [lindex $earliest 0]} {
            set earliest [list $latency [get_full_name $pin]]
        }
    }
    if {$unparsed} {
        fail "$clock arrival unread at $unparsed clock pins"
    }
    if {!$count} {
        fail "$clock reaches no register"
        return
    }

    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "FLAT %s %s insertion_max %.1f insertion_min %.1f skew %.1f pins %d" \
        $corner $clock [lindex $latest 0] [lindex $earliest 0] $skew $count]
    puts "FLAT $corner $clock latest [lindex $latest 1]"
    puts "FLAT $corner $clock earliest [lindex $earliest 1]"
    if {[lindex $latest 0] > $insertion_limit} {
        fail [format "%s insertion delay %.1f ps over %.0f ps" $clock [lindex $latest 0] $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
    }
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# The top's own run counts its port budgets from the clock pin nearest the
# mean arrival of its own registers, the partitions being timing views. Read
# flat, the same helper would average the partitions' registers in as well,
# which the tree clocks about 80 ps later, and shift every budget by that. The
# constraints are therefore read from copies in which the reference is taken
# from the top's registers alone.
proc top_reference {clock} {
    set_propagated_clock [all_clocks]
    set found {}
    set total 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string first / [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
        set latency [pin_latency $clock $pin]
        if {$latency eq ""} continue
        lappend found [list $latency $pin]
        set total [expr {$total + $latency}]
    }
    if {![llength $found]} {
        puts "FLAT $::corner FAIL no register of the top is clocked by $clock"
        exit 1
    }
    set mean [expr {$total / [llength $found]}]
    set nearest [lindex $found 0]
    foreach entry $found {
        if {abs([lindex $entry 0] - $mean) < abs([lindex $nearest 0] - $mean)} {
            set nearest $entry
        }
    }
    puts [format "FLAT %s %s reference %s at %.1f ps, mean of %d top registers %.1f ps" \
        $::corner $clock [get_full_name [lindex $nearest 1]] [lindex $nearest 0] [llength $found] $mean]
    return [list -clock $clock -reference_pin [lindex $nearest 1]]
}

proc read_mode_sdc {mode} {
    global level report_dir sdc_folder
    set folder $report_dir/sdc
    file mkdir $folder
    set replaced 0
    foreach name [list ${level}_$mode ${level}_common] {
        set in [open $sdc_folder/$name.sdc]
        set text [read $in]
        close $in
        incr replaced [regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_reference \1]} text]
        set out [open $folder/$name.sdc w]
        puts -nonewline $out $text
        close $out
    }
    if {!$replaced} {
        fail "$mode constraints take no port reference from at_mean_arrival"
    }
    read_sdc $folder/${level}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
foreach mode $modes {
    load_design

    # the port delays count from the built tree
    set ::clock_tree_built 1
    read_mode_sdc $mode
    set_propagated_clock [all_clocks]
    if {$edit ne ""} {
        source $edit
    }

    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set hold_tns  [total_negative_slack -min]
    foreach value [list $setup_wns $hold_wns] {
        if {![string is double -strict $value] || abs($value) > 1e9} {
            fail "$mode no timed path ($value)"
        }
    }
    set verdict PASS
    if {$setup_wns < 0 || $hold_wns < 0} {
        set verdict FAIL
        incr failures
    }
    puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f %s" \
        $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $verdict]

    set report $report_dir/flat_${corner}_$mode.rpt
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1   > $report
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1  >> $report

    if {$corner eq "slow" && $mode eq "func"} {
        insertion_delay core_clk
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "FLAT $corner FAIL ($failures)"
    exit 1
}
if {[llength $trial]} {
    puts "FLAT $corner TRIAL ([join $trial {, }]), not a sign-off figure"
    exit 0
}
puts "FLAT $corner PASS"
