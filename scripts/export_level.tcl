# ============================================================================
# export_level.tcl : netlist, DEF and parasitics of one level
# ============================================================================

# Reads a level's database and writes what the own checks read:
# netlist.v, layout.def, parasitics.spef and a copy of the database in
# EXPORT_DIR, so that every check sees the same state of a level that is
# still being worked on. A routed database is extracted; a placed one gets
# parasitics estimated from its placement.

set database $::env(EXPORT_DB)
set stage    $::env(EXPORT_STAGE)
set folder   $::env(EXPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file readable $database]} {
    puts "EXPORT FAIL: no database $database"
    exit 1
}
file mkdir $folder

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib*] {
    read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
if {$stage eq "routed"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $folder/parasitics.spef
} elseif {$stage eq "placed"} {
    estimate_parasitics -placement -spef_file $folder/parasitics.spef
} else {
    puts "EXPORT FAIL: stage $stage is neither routed nor placed"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist and layout
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no function and no Liberty view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $folder/netlist.v
write_def $folder/layout.def
write_db $folder/layout.odb

set channel [open $folder/stage w]
puts $channel $stage
close $channel
puts "exported $stage [file tail $database] to $folder"
