# ============================================================================
# config.mk : settings of a partition that breaks the floorplan rules
# ============================================================================

export DESIGN_NAME       = ecr_canceller
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS       = core_clk 0 1
