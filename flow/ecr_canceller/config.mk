# ============================================================================
# config.mk : canceller partition flow settings
# ============================================================================

export DESIGN_NAME     = ecr_canceller
export DESIGN_NICKNAME = ecr_canceller

include flow/common/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(ECR_BUILD)/ecr_canceller/synth/netlist.v
export SDC_FILE            = constraints/ecr_canceller_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The specification's 60% counts the cells at routing. Synthesis gives 2,858 um2
# at 56 taps (RTL of 35a0c84). The scan flops add 344 um2 (4,715 flops, each
# 0.073 um2 larger), and the port buffers, scan enable tree, clock tree, timing
# repair and taps another 206 um2, so the routed partition holds 3,408 um2. A
# core of 1,375 sites by 291 rows (74.25 x 78.57 um, 5,834 um2) holds that at
# 58%, inside a band of 2.16 um (8 rows) that holds the pins and keeps cells
# off the die edge. The core only grows upward, because the top places the
# partitions side by side and has room above them.
export DIE_AREA  = 0 0 78.57 82.89
export CORE_AREA = 2.16 2.16 76.41 80.73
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

export PLACE_DENSITY   = 0.62
export TNS_END_PERCENT = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built of BUFx12 from core_clk and timed with M5 wires, which
# hold 19 ohm/um against the platform's estimate of 51 for clock nets.
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export LAYER_PARASITICS_FILE = flow/ecr_canceller/parasitics.tcl

# Port budgets count from the mean clock arrival, which the constraints find
# only once the tree stands, so timing repair runs in the hook after the
# constraints are read again. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/ecr_canceller/post_cts.tcl
export CANCELLER_FUNC_SDC     = constraints/ecr_canceller_func.sdc

# Margins, in ps. Extraction takes about 5 ps of hold from the estimates, and
# flat timing across the hierarchy another 4 to 6 inside the partition, so
# hold repair aims at 20 ps at the fast corner.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 20
export PORT_HOLD_MARGIN   = 0

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------

# The settings of a variant other than release 1.0 override the ones above.
-include flow/ecr_canceller/$(VARIANT).mk
