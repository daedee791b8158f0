# ============================================================================
# write_def.tcl : DEF and netlist of a saved stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/$::env(STAGE).v
