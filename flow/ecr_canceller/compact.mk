# ============================================================================
# compact.mk : partition settings of the compact variant
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The same cells at the same utilization, stood upright, so that two columns
# fit east of the ring bank in a narrower die. The core is 138 x 0.432 um wide,
# a whole number of sites and of M5 pitches, and 361 rows high: 59.62 x 97.47 um
# (5,811 um2, 58.3% at the 3,385 um2 of cells of release 1.0). The die of
# 63.94 x 101.79 um (6,508 um2) stays inside the partition's area goal.
export DIE_AREA  = 0 0 63.936 101.79
export CORE_AREA = 2.16 2.16 61.776 99.63
