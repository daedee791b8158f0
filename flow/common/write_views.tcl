# ============================================================================
# write_views.tcl : abstract or one corner's timing view
# ============================================================================

# VIEW_CORNER names one corner (slow, fast or typical) or lef. Each corner is
# written in a session of its own, because a session with several corners
# gives every view the slow corner's clock-to-output.

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set name   $::env(DESIGN_NAME)
file mkdir $::env(VIEW_DIR)

if {$corner ne "lef"} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The abstract keeps the real shapes within 1 um of the outline and closes
# the busy layers inside. The partition's own wires run along its pin edge on
# M4 and M6, and the top's router can only keep clear of what it sees. A
# layer closed over the whole die shuts the pins in, and one opened along
# the pins let the top's wires short to those of the partition.
if {$corner eq "lef"} {
    write_abstract_lef -bloat_factor 0 -edge_detail 1 $::env(VIEW_DIR)/$name.lef
    exit
}

read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/$stage.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
