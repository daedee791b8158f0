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

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The upright core puts the multipliers' Booth digit nets and the port
# registers farther apart than the square one did. With the margins of
# release 1.0 (10 and 20 ps) setup ended 5.6 ps and hold 2.8 ps under 1.0's
# in the flow's reports, the hold miss on the sample pair inputs. A hold margin
# of 26 ps for every path cured it but padded 1,100 more register-to-register
# paths of the delay line and took the core to 60.2%. Setup repair aims at
# 60 ps, and the hold repair aims 8 ps further at the input pins alone.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN  = 20
export PORT_HOLD_MARGIN   = 8
