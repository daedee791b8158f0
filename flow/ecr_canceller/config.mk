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

# The specification's 60% counts the cells at routing. Scan flops are 25% larger
# than plain ones, and repair and the clock tree add about 10% more, so the core is
# sized for the synthesized netlist at 50%.
export CORE_UTILIZATION  = 50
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
