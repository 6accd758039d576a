# ============================================================================
# netlist.tcl : functional netlist of a routed level
# ============================================================================

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The scan outputs are taken off this copy only, because the functional
# reference has none and scan_en is held low.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decaps have no function and no timing view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $::env(NETLIST_OUT)
