# ============================================================================
# post_cts.tcl : after the tree, balance the regions and repair
# ============================================================================

# Leaf buffers into the band's regions, where the variant asks for it
if {$::env(TOP_LEAVES_IN_REGIONS)} {
  source flow/ecr_top/clock_leaves.tcl
}

source flow/ecr_top/clock_balance.tcl
source flow/ecr_top/repair_cts.tcl
