# ============================================================================
# compact.mk : top settings of the compact variant
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width is the ring bank (210.16 um), the channel to the partitions
# (11.56 um) and two columns of the upright partition (2 x 63.94 um), rounded
# to 6,474 sites: 349.60 um. Core height is two partition rows and their
# channel (2 x 101.79 + 11.88 um) over an east strip of 17.28 um (64 rows)
# for the report and replay link ports: 232.74 um, 862 rows. The die adds
# 2.16 um on each side: 353.92 x 237.06 um (83,899 um2, aspect 1.49).
export DIE_AREA  = 0 0 353.916 237.06
export CORE_AREA = 2.16 2.16 351.756 234.9

# The band under the bank is 61.8 um high. Capture needs 2,067 um2 at 45% for
# its 930 um2 of placed cells, so it takes the west end down to 14.31 um, and
# the register port, with 40 um2 of cells and 84 pins, the 12.15 um below.
export TOP_WEST_WIDTH = 64.80
export TOP_WEST_SPLIT = 14.31

# ----------------------------------------------------------------------------
# Outline targets
# ----------------------------------------------------------------------------

# The variant's outline targets, read by the floorplan check and ignored by the flow
export TOP_DIE_AREA_MAX = 85000
export TOP_ASPECT_MIN   = 1.45
export TOP_ASPECT_MAX   = 1.55

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Legalization put the leaf buffers of the band's registers on the regions'
# edges, and in the 62 um band four leaves drove their registers from the top
# edge at up to 77 ps of slew at the typical corner, against 60. The leaves
# join their registers' region at the centre of their loads.
export TOP_LEAVES_IN_REGIONS = 1

# With the leaves in the regions the always-on mean swung between 393 and
# 405 ps in the rounds on the detailed routes and ended 5.4 ps from the
# others, against 5 ps. The rounds stop within 4 ps.
export TOP_REGION_SPREAD_AIM = 4.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With release 1.0's margins (0 and 10 ps) the ring inputs ended at -1.2 ps
# of hold at the fast corner after extraction. With a hold margin of 22 ps
# they ended at +6.9 ps in sign-off, and the hold cells on the replay link's
# input took setup down to +38.0 ps. Extraction and the final evening of the
# regions take 13 to 15 ps of hold from the global-route estimates and give
# 19 ps of setup back, so the hold repair aims at 30 ps and keeps 40 ps of
# setup, which the setup repair aims at too.
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 30
