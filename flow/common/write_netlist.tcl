# ============================================================================
# write_netlist.tcl : routed netlists of a level, with and without fill
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb

write_verilog $::env(NETLIST_FILE)

# Fill, decap and tap cells carry no function and have no simulation model,
# so the netlist for simulation leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_SIM_FILE)
