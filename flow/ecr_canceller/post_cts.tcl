# ============================================================================
# post_cts.tcl : constraints on the built tree, then repair
# ============================================================================

# The port budgets take the mean clock arrival of the registers as their
# reference once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_FUNC_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
