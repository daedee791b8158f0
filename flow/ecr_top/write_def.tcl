# ============================================================================
# write_def.tcl : DEF and netlist of one saved stage
# ============================================================================

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
