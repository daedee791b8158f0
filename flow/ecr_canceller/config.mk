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

# The specification's 60% counts the cells at routing, 3,385 um2 at 56 taps
# with scan, port buffers, clock tree and repair. The core is 138 x 0.432 um
# wide, a whole number of sites and of M5 pitches, and 361 rows high: 59.62 x
# 97.47 um (5,811 um2, 58.3%). The die adds a band of 2.16 um (8 rows) that
# holds the pins and keeps cells off its edge: 63.94 x 101.79 um (6,508 um2),
# inside the partition's area goal. The upright shape lets two columns stand
# east of the ring bank.
export DIE_AREA  = 0 0 63.936 101.79
export CORE_AREA = 2.16 2.16 61.776 99.63
export MAX_ROUTING_LAYER = M6

export PDN_TCL      = flow/ecr_canceller/pdn.tcl
export POST_PDN_TCL = flow/ecr_canceller/pins.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS = core_clk 0 4

# ----------------------------------------------------------------------------
# Scan chains and spare cells after global placement
# ----------------------------------------------------------------------------

# Four groups cover the core within 40 um, so each holds five sets of the mix
# to reach about 1% of the partition's cells.
export POST_GLOBAL_PLACE_TCL = flow/ecr_canceller/global_place.tcl
export SPARE_SETS            = 5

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

# Margins, in ps. The upright core puts the multipliers' Booth digit nets and
# the port registers farther apart than a square one. Setup repair aims at 60
# ps. Extraction takes about 5 ps of hold from the estimates, and flat timing
# across the hierarchy another 4 to 6 inside the partition, so hold repair
# aims at 20 ps, and 8 ps further at the input pins alone. A margin of 26 ps
# for every path padded 1,100 more paths of the delay line and took the core
# over 60%.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN  = 20
export PORT_HOLD_MARGIN   = 8
