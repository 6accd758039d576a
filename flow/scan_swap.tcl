# ============================================================================
# scan_swap.tcl : replace each plain flop by its scan twin
# ============================================================================

# DFFHQNx1-3 become SDFHx1-3 of the same threshold, under the same name. SE
# joins scan_en. SI takes the flop's own output until the chains are stitched
# after global placement, so no input floats and no tie cell is added. The
# reset synchronizers (DFFASRHQNx1) have no twin and stay out of the chains.
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net in $level"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm QN]  connect $output
    [$scan findITerm SI]  connect $output
    [$scan findITerm SE]  connect $scan_en
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFFH|DFFL)}]]
puts "scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "plain flops left after the scan swap"
}
global_connect
