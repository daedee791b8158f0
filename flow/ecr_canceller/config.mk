# ============================================================================
# config.mk : canceller partition flow settings
# ============================================================================

export DESIGN_NAME     = ecr_canceller
export DESIGN_NICKNAME = ecr_canceller

include flow/common/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = build/ecr_canceller/synth/netlist.v
export SDC_FILE            = constraints/ecr_canceller_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The specification's 60% counts the cells at routing. Synthesis gives 2,752 um2
# at 56 taps. Scan flops add 290 um2 (4,302 flops, each 25% larger), the scan
# enable tree and port buffers about 100 um2, and repair and the clock tree about
# 5% more, so the core holds the synthesized netlist at 50%. A core of 1,375 sites
# by 275 rows (74.25 um square, 5,513 um2) does that, inside a band of 2.16 um
# (8 rows) that holds the pins and keeps cells off the die edge.
export DIE_AREA  = 0 0 78.57 78.57
export CORE_AREA = 2.16 2.16 76.41 76.41
export MAX_ROUTING_LAYER = M6

export PDN_TCL      = flow/ecr_canceller/pdn.tcl
export POST_PDN_TCL = flow/ecr_canceller/pins.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS = core_clk 0 4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62
