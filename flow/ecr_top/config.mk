# ============================================================================
# config.mk : top-level flow settings for ecr_top
# ============================================================================

export DESIGN_NAME     = ecr_top
export DESIGN_NICKNAME = ecr_top

include flow/common/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = build/ecr_top/synth/netlist.v
export SDC_FILE            = constraints/ecr_top_func.sdc

# Ring macro, and the abstract and timing views of the placed partition
ECR_RING_LEF           ?= $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
ECR_RING_LIB           ?= $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
ECR_CANCELLER_LEF      ?= build/ecr_canceller/abstract/ecr_canceller.lef
ECR_CANCELLER_SLOW_LIB ?= build/ecr_canceller/abstract/ecr_canceller_slow.lib
ECR_CANCELLER_FAST_LIB ?= build/ecr_canceller/abstract/ecr_canceller_fast.lib

# The ring has a typical view only, which serves both corners.
export ADDITIONAL_LEFS      = $(ECR_RING_LEF) $(ECR_CANCELLER_LEF)
export ADDITIONAL_LIBS      = $(ECR_RING_LIB) $(ECR_CANCELLER_SLOW_LIB)
export ADDITIONAL_SLOW_LIBS = $(ECR_RING_LIB) $(ECR_CANCELLER_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(ECR_RING_LIB) $(ECR_CANCELLER_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width is the ring bank (8 x 20.33 + 4 x 11.88 = 210.16 um), the channel
# to the partitions (11.60 um) and two partition widths (2 x 75.42 um), rounded
# to 6,900 sites: 372.60 um. The die adds 2.16 um on each side and takes its
# height from the 3:2 outline, rounded to 931 rows: 376.92 x 251.37 um.
export DIE_AREA  = 0 0 376.92 251.37
export CORE_AREA = 2.16 2.16 374.76 249.21

export MACRO_PLACEMENT_TCL  = flow/ecr_top/macro_place.tcl
export POST_TAPCELL_TCL     = flow/ecr_top/clock_gates.tcl
export PDN_TCL              = flow/ecr_top/pdn.tcl
export PRE_IO_PLACEMENT_TCL = flow/ecr_top/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_PLACE_HALO     = 1.08 1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One chain a clock in the top. Reset synchronizers and the first stage of
# every data synchronizer stay plain flops, off the chains.
export SCAN_CHAINS     = core_clk 16 1 ds_clk 17 1 us_clk 18 1 reg_clk 19 1
export SCAN_KEEP_PLAIN = u_rst_* *_sync.meta*
export POST_GLOBAL_PLACE_TCL = flow/ecr_top/scan_partitions.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.55
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = flow/ecr_top/repair_place.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
