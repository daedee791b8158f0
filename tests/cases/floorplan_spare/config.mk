# ============================================================================
# config.mk : settings of a partition with a spare flop and an unchained flop
# ============================================================================

export DESIGN_NAME       = ecr_canceller
export DIE_AREA          = 0 0 20 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS       = core_clk 0 1
