# ============================================================================
# partition_boundary.tcl : partition port shares measured on the routed top
# ============================================================================

source flow/settings.tcl
if {$level ne "stack_vpu"} {
    error "the boundary is measured at stack_vpu, not $level"
}
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set kit_lib $kit/lib/NLDM

# ----------------------------------------------------------------------------
# Flat design at one corner
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $kit_lib/$macro.lib
}
read_verilog $build/layout/final.v
read_verilog $partition_build/layout/final.v
link_design $level
read_spef $build/layout/final.spef
set partitions [get_cells -filter "ref_name == lane_group" *]
foreach inst $partitions {
    read_spef -path [get_full_name $inst] $partition_build/layout/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# A register's arrival is taken midway between early and late, as the port
# budgets' reference is.
proc pin_latency {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return ""
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_latency {clock pin} {
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
        set latency [pin_latency $clock $clock_pin]
        if {$latency ne ""} {
            return $latency
        }
    }
    return ""
}

# mean arrival at each partition's registers, the reference of its budgets
set clock_period {core_clk 909.0 hclk 2500.0}
foreach inst $partitions {
    set name [get_full_name $inst]
    foreach clock {core_clk hclk} {
        set total 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match $name/* [get_full_name $pin]]} continue
            set latency [pin_latency $clock $pin]
            if {$latency eq ""} continue
            set total [expr {$total + $latency}]
            incr count
        }
        set reference($name,$clock) [expr {$count ? $total / $count : 0.0}]
        puts [format "BOUNDARY %s %s %s mean register arrival %.1f ps over %d registers" \
            $corner $name $clock $reference($name,$clock) $count]
    }
}

# ----------------------------------------------------------------------------
# Shares outside the partition
# ----------------------------------------------------------------------------
# For each partition pin, the share that the top takes of the cycle, counted
# from the partition's mean register arrival, as its SDC counts it. The skew
# term is split off against the launching or capturing top register, so that
# the budget can be given with the specification's skew limit in its place.
set setup_uncertainty 27.0
set hold_uncertainty  8.0
set skew_limit        120.0

set groups {
    op_in     in  core_clk {op_valid op_data[*] op_flush_done}
    fill_x    in  core_clk {fill_x_valid fill_x_addr[*] fill_x_data[*] fill_x_done}
    fill_pair in  core_clk {fill_pair_valid fill_pair_bank fill_pair_addr[*] fill_pair_data[*]}
    fill_ctl  in  core_clk {fill_bank_done[*] fill_count_valid fill_count_data[*]}
    north_out out core_clk {op_free op_busy op_retire[*] op_row[*] fill_x_wait[*] fill_bank_release[*] fill_count_credit[*] fill_count_free[*]}
    south_in  in  core_clk {wb_grant_valid[*] wb_grant_slot[*] wb_evict_valid wb_evict_slot[*]}
    south_out out core_clk {wb_req_valid[*] wb_req_line[*] wb_evict_data[*] wb_flush_idle[*]}
    reset_in  in  core_clk {core_rst_n}
    scan_in   in  core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    scan_out  out core_clk {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    scan_in8  in  hclk     {scan_in[8]}
    scan_out8 out hclk     {scan_out[8]}
}

foreach {group direction clock patterns} $groups {
    set period [dict get $clock_period $clock]
    set late_measured   -1e9
    set late_limited    -1e9
    set early_measured   1e9
    set early_limited    1e9
    set skew_low   1e9
    set skew_high -1e9
    set count 0
    foreach inst $partitions {
        set name [get_full_name $inst]
        set pins [get_pins [lmap pattern $patterns { string cat $name/ $pattern }]]
        set partition_arrival $reference($name,$clock)
        foreach delay {max min} {
            set paths [find_timing_paths -through $pins -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach path $paths {
                # The boundary point is the first inside for an input and the
                # last inside for an output. Points are read by their methods
                # (seconds), because get_property fails on some of them in a
                # long session.
                set boundary ""
                foreach point [get_property $path points] {
                    set inside [string match $name/* [get_full_name [$point pin]]]
                    if {$direction eq "in" && $inside} {
                        set boundary $point
                        break
                    }
                    if {$direction eq "out" && $inside} {
                        set boundary $point
                    }
                }
                if {$boundary eq ""} continue
                set arrival [expr {[$boundary arrival] * 1e12}]
                if {$direction eq "in"} {
                    set top_pin [get_property $path startpoint]
                } else {
                    set top_pin [get_property $path endpoint]
                }
                if {[string match $name/* [get_full_name $top_pin]]} continue
                if {[llength [get_ports -quiet [get_full_name $top_pin]]]} continue
                set top_arrival [register_latency $clock $top_pin]
                if {$top_arrival eq ""} continue
                incr count
                set skew [expr {$top_arrival - $partition_arrival}]
                set skew_low  [expr {min($skew_low, $skew)}]
                set skew_high [expr {max($skew_high, $skew)}]

                if {$direction eq "in"} {
                    set share [expr {$arrival - $partition_arrival}]
                    set data  [expr {$arrival - $top_arrival}]
                } else {
                    # required time carried back from the top register to the pin
                    set end_arrival [get_property $path arrival]
                    set required [expr {[get_property $path required] - ($end_arrival - $arrival)}]
                    if {$delay eq "max"} {
                        set share [expr {$partition_arrival + $period - $setup_uncertainty - $required}]
                        set data  [expr {$top_arrival + $period - $setup_uncertainty - $required}]
                    } else {
                        set share [expr {$partition_arrival + $hold_uncertainty - $required}]
                        set data  [expr {$top_arrival + $hold_uncertainty - $required}]
                    }
                }
                if {$delay eq "max"} {
                    set late_measured [expr {max($late_measured, $share)}]
                    set late_limited  [expr {max($late_limited, $data + $skew_limit)}]
                } else {
                    set early_measured [expr {min($early_measured, $share)}]
                    set early_limited  [expr {min($early_limited, $data - $skew_limit)}]
                }
            }
        }
    }
    if {!$count} {
        puts "BOUNDARY $corner $group no path through the partition pins"
        continue
    }
    puts [format "BOUNDARY %s %-9s %-3s late %6.1f (skew limit %6.1f) early %6.1f (skew limit %6.1f) top minus partition arrival %6.1f to %6.1f, %d paths" \
        $corner $group $direction $late_measured $late_limited $early_measured $early_limited $skew_low $skew_high $count]
}
