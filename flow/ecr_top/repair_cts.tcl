# ============================================================================
# repair_cts.tcl : setup and hold repair behind the clock tree
# ============================================================================

# The port budgets count from the mean arrival at the port registers, which
# the constraints can only find once the tree stands. They are read again
# with the tree marked as built. The flow has dropped SDC_FILE by now, so the
# path comes as TOP_FUNC_SDC.
source flow/ecr_top/port_buffers.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
