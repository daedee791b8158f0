# ============================================================================
# equiv_netlist.tcl : placed netlist for the equivalence check
# ============================================================================

# The scan outputs leave the netlist, as they leave the reference, and cells
# without logic (taps, fill) are not written.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQUIV_NETLIST)
