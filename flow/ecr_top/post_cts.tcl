# ============================================================================
# post_cts.tcl : after the tree, balance the regions and repair
# ============================================================================

source flow/ecr_top/clock_balance.tcl
source flow/ecr_top/repair_cts.tcl
