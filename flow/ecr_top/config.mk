# ============================================================================
# config.mk : top-level flow settings for ecr_top
# ============================================================================

export DESIGN_NAME     = ecr_top
export DESIGN_NICKNAME = ecr_top

include flow/common/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(ECR_BUILD)/ecr_top/synth/netlist.v
export SDC_FILE            = constraints/ecr_top_func.sdc

# Ring macro, and the abstract and timing views of the routed partition
ECR_RING_LEF              ?= $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
ECR_RING_LIB              ?= $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
ECR_CANCELLER_LEF         ?= $(ECR_BUILD)/ecr_canceller/abstract/ecr_canceller.lef
ECR_CANCELLER_SLOW_LIB    ?= $(ECR_BUILD)/ecr_canceller/abstract/ecr_canceller_slow.lib
ECR_CANCELLER_FAST_LIB    ?= $(ECR_BUILD)/ecr_canceller/abstract/ecr_canceller_fast.lib
ECR_CANCELLER_TYPICAL_LIB ?= $(ECR_BUILD)/ecr_canceller/abstract/ecr_canceller_typical.lib

# The clock scripts read the partition's clock tree delay from its views.
export ECR_CANCELLER_SLOW_LIB ECR_CANCELLER_FAST_LIB

# The ring has a typical view only, which serves both corners.
export ADDITIONAL_LEFS      = $(ECR_RING_LEF) $(ECR_CANCELLER_LEF)
export ADDITIONAL_LIBS      = $(ECR_RING_LIB) $(ECR_CANCELLER_SLOW_LIB)
export ADDITIONAL_SLOW_LIBS = $(ECR_RING_LIB) $(ECR_CANCELLER_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(ECR_RING_LIB) $(ECR_CANCELLER_FAST_LIB)

# The typical corner serves the block's own timing views alone.
export ADDITIONAL_TYPICAL_LIBS = $(ECR_RING_LIB) $(ECR_CANCELLER_TYPICAL_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core width is the ring bank (8 x 20.33 + 4 x 11.88 = 210.16 um), the channel
# to the partitions (11.56 um) and two columns of the upright partition (2 x
# 63.94 um), rounded to 6,474 sites: 349.60 um. Core height is two partition
# rows and their channel (2 x 101.79 + 11.88 um) over an east strip of 17.28
# um (64 rows) for the report and replay link ports: 232.74 um, 862 rows. The
# die adds 2.16 um on each side: 353.92 x 237.06 um (83,899 um2, aspect 1.49).
export DIE_AREA  = 0 0 353.916 237.06
export CORE_AREA = 2.16 2.16 351.756 234.9

# The band under the bank is 61.8 um high. Capture needs 2,067 um2 at 45% for
# its 930 um2 of placed cells, so it takes the west end down to 14.31 um, and
# the register port, with 40 um2 of cells and 84 pins, the 12.15 um below.
export TOP_WEST_WIDTH = 64.80
export TOP_WEST_SPLIT = 14.31

# Outline targets, read by the floorplan check and ignored by the flow
export TOP_DIE_AREA_MAX = 85000
export TOP_ASPECT_MIN   = 1.45
export TOP_ASPECT_MAX   = 1.55

export MACRO_PLACEMENT_TCL  = flow/ecr_top/macro_place.tcl
export POST_TAPCELL_TCL     = flow/ecr_top/clock_gates.tcl
export PDN_TCL              = flow/ecr_top/pdn.tcl
export POST_PDN_TCL         = flow/ecr_top/pdn_open.tcl
export PRE_IO_PLACEMENT_TCL = flow/ecr_top/pins.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export MACRO_PLACE_HALO     = 1.08 1.08

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One chain a clock in the top. Reset synchronizers and the first stage of
# every data synchronizer stay plain flops, off the chains. Segments of the
# top's core_clk flops go ahead of the 16 partition chains, whose longest
# holds 1,179 flops, so that they and the top's core_clk chain come out
# about equal.
export SCAN_CHAINS     = core_clk 16 1 ds_clk 17 1 us_clk 18 1 reg_clk 19 1
export SCAN_PARTITION_CHAIN_FLOPS = 1179
export SCAN_KEEP_PLAIN = u_rst_* *_sync.meta*

# Spare cells follow the chains. The 40 um rule in every placement region
# already asks for about 1% of the top's cells, so each group holds one set.
export POST_GLOBAL_PLACE_TCL = flow/ecr_top/global_place.tcl
export SPARE_SETS            = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The band holds its cells at 12% overall, but the mouths of the channels
# crowd. A density of 0.45 spreads the regions' cells and took the last
# global overflow under the bank from 7 tracks to none at its run.
export PLACE_DENSITY   = 0.45
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = flow/ecr_top/repair_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk of core_clk, with its regional gates and the always-on branch, is
# built before the tree builder runs. The builder then works only on the nets
# below the read gate and the always-on branch, and on the other clocks. The
# rings join the always-on tree and the regions are balanced after it.
export PRE_CTS_TCL  = flow/ecr_top/clock_trunk.tcl
export CTS_ARGS     = -clk_nets {core_clk_always_on core_clk_read ds_clk us_clk reg_clk} -max_skew 40
export POST_CTS_TCL = flow/ecr_top/post_cts.tcl

# Legalization put the leaf buffers of the band's registers on the regions'
# edges, where four leaves drove their registers from the band's top edge at
# up to 77 ps of slew at the typical corner, against 60. The leaves join their
# registers' region at the centre of their loads.
export TOP_LEAVES_IN_REGIONS = 1

# Timing repair runs in the hook, behind the balanced tree, with the
# constraints read again. Extraction and the final evening of the regions
# take 13 to 15 ps of hold from the global-route estimates and give 19 ps of
# setup back. With margins of 0 and 10 ps the ring inputs ended at -1.2 ps of
# hold at the fast corner, so the hold repair aims at 30 ps and keeps 40 ps of
# setup, which the setup repair aims at too.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FUNC_SDC       = constraints/ecr_top_func.sdc
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN  = 30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = flow/ecr_top/fastroute.tcl

export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# The flow's own repair after global routing also buffers nets against
# coupling, which no limit of the specification asks for. On this top it
# added 30,000 buffers and the routes no longer fitted, so it is skipped. The
# hook evens out the clock regions again and repairs setup and hold alone on
# the global routes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/ecr_top/repair_route.tcl

# Extraction still moves the region means apart by 5 to 12 ps, so they are
# evened out once more on the extracted detailed routes. The always-on mean
# swung by up to 12 ps between rounds, so the rounds stop within 4 ps.
export POST_DETAIL_ROUTE_TCL   = flow/ecr_top/clock_routed.tcl
export TOP_REGION_SPREAD_AIM  = 4.0

# ----------------------------------------------------------------------------
# Final stage
# ----------------------------------------------------------------------------

# The sign-off run judges the static drop with the top's feed points, so the
# flow's own grid analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The kit has no layout of the ring macro. The partition's GDS is merged once
# its flow has written it, and until then the partition stands as its
# abstract, an empty cell.
ECR_CANCELLER_GDS ?= $(ECR_BUILD)/ecr_canceller/flow/results/asap7/ecr_canceller/base/6_final.gds
export ADDITIONAL_GDS  = $(abspath $(wildcard $(ECR_CANCELLER_GDS)))
export GDS_ALLOW_EMPTY = fakeram.*$(if $(wildcard $(ECR_CANCELLER_GDS)),,|ecr_canceller)
