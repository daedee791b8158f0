# ============================================================================
# write_netlist.tcl : netlist of a level without physical-only cells
# ============================================================================

# Fill, decap and tap cells carry no function and have no simulation model,
# so the netlist for simulation leaves them out.
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
