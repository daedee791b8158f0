# ============================================================================
# config.mk : settings of a partition that breaks the floorplan rules
# ============================================================================

export DESIGN_NAME       = ecr_canceller
export DIE_AREA          = 0 0 20 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS       = core_clk 0 1
