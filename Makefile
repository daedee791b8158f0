# ============================================================================
# Makefile : synthesis, layout, checks and models of Blustery-ECR
# ============================================================================

# Build output goes to build/, a link to the cache. Paths stay relative, so that
# a copy of the project with its own build/ writes into its own.

SHELL := /bin/bash

# OpenROAD-flow-scripts and its platforms, as installed on the machine
export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

CANCELLER_RTL       ?= rtl/ecr_pkg.sv $(sort $(wildcard rtl/ecr_canc_*.sv)) rtl/ecr_canceller.sv
CANCELLER_SDC       := constraints/ecr_canceller_func.sdc
CANCELLER_SYNTH_SDC := constraints/ecr_canceller_synth.sdc
TOP_RTL             ?= rtl/ecr_pkg.sv $(filter-out rtl/ecr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC             := constraints/ecr_top_func.sdc

# ----------------------------------------------------------------------------
# Releases and build folders
# ----------------------------------------------------------------------------

# Every result goes under build/, a link to a folder outside the checkout.
ECR_BUILD    := build
SIGNOFF_VARS :=
export ECR_BUILD

CANCELLER_BUILD := $(ECR_BUILD)/ecr_canceller
CANCELLER_SYNTH := $(CANCELLER_BUILD)/synth
CANCELLER_WORK  := $(CANCELLER_BUILD)/flow
TOP_BUILD       := $(ECR_BUILD)/ecr_top
TOP_SYNTH       := $(TOP_BUILD)/synth

# Stage whose database the checks read: 3_place after place-canceller, or
# 3_3_place_gp in CI, which stops after global placement.
CANCELLER_STAGE ?= 3_place

include tools/tools.mk

.PHONY: synth-canceller place-canceller global-place-canceller route-canceller \
        abstract-canceller layout-canceller signoff-canceller synth-top place-top \
        model early-canceller early-top equiv-canceller check-floorplan \
        check-floorplan-fails ci-flow picture-canceller signoff-top signoff

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

synth-canceller: $(CANCELLER_SYNTH)/netlist.v

# Floorplan, power grid, scan, placement, then placed timing at the slow corner
place-canceller: synth-canceller
	$(MAKE) canceller-detail-place
	$(MAKE) canceller-check-place CANCELLER_STAGE=3_place
	$(MAKE) canceller-defs
	$(MAKE) check-spares SPARES_LEVEL=ecr_canceller SPARES_STAGE=3_place
	$(MAKE) canceller-timing
	cp $(CANCELLER_RESULTS)/3_place.def $(CANCELLER_BUILD)/placed.def

# The part of the flow that CI runs
global-place-canceller: synth-canceller
	$(MAKE) canceller-global-place
	$(MAKE) canceller-check-place CANCELLER_STAGE=3_3_place_gp
	$(MAKE) canceller-defs
	$(MAKE) check-spares SPARES_LEVEL=ecr_canceller SPARES_STAGE=3_3_place_gp
	cp $(CANCELLER_RESULTS)/3_3_place_gp.def $(CANCELLER_BUILD)/placed.def

# Clock tree, repair, routing, fill and GDS from the placed partition, with
# the DEF of each stage and the routed timing at each corner. FROM= acts on
# the first stage only, which cleans every later one.
route-canceller:
	$(MAKE) canceller-cts
	$(MAKE) canceller-timing CANCELLER_TIMING_STAGE=4_cts
	$(MAKE) canceller-route FROM=
	$(MAKE) canceller-final FROM=
	$(MAKE) canceller-defs
	$(MAKE) canceller-timing CANCELLER_TIMING_STAGE=6_final

# Views for the top and the hand-off set, in $(CANCELLER_BUILD)/abstract
abstract-canceller:
	$(MAKE) canceller-views
	for view in gds v spef; do \
	    cp $(CANCELLER_RESULTS)/6_final.$$view $(CANCELLER_VIEWS)/ecr_canceller.$$view || exit 1; \
	done

layout-canceller: place-canceller
	$(MAKE) route-canceller FROM=
	$(MAKE) abstract-canceller

# The whole sign-off of the routed partition. It takes a while and much of the
# machine's memory, so only one runs at a time.
signoff-canceller:
	signoff run signoff/ecr_canceller.toml $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(CANCELLER_BUILD)/signoff

equiv-canceller:
	$(MAKE) canceller-equiv

early-canceller:
	signoff run signoff/ecr_canceller.toml $(SIGNOFF_VARS) --early $(CANCELLER_BUILD)/placed.def \
	    --out $(CANCELLER_BUILD)/early

picture-canceller:
	mkdir -p doc/images
	DEF=$(CANCELLER_RESULTS)/3_place.def IMAGE=doc/images/ecr_canceller_placed.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -log $(CANCELLER_BUILD)/picture.log \
	    flow/common/save_image.tcl
	DEF=$(CANCELLER_RESULTS)/6_final.def IMAGE=doc/images/ecr_canceller_routed.png IMAGE_WIRES=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -log $(CANCELLER_BUILD)/picture_routed.log \
	    flow/common/save_image.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

synth-top: $(TOP_SYNTH)/netlist.v

early-top: synth-top
	signoff run signoff/ecr_top.toml $(SIGNOFF_VARS) --early $(TOP_SYNTH)/netlist.v --out $(TOP_BUILD)/early

ifneq ($(wildcard flow/ecr_top/top.mk),)
include flow/ecr_top/top.mk
else
place-top:
	@echo "place-top: the top's flow (flow/ecr_top/top.mk) is not in this checkout"
	@exit 1
endif

signoff-top:
	signoff run signoff/ecr_top.toml $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(TOP_BUILD)/signoff

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Both levels from their RTL to GDS, the top from release 1.5's patched
# sources, then the sign-off of each level, the partition's first because
# the top's levels check reads its report. The clock report, the own checks,
# the area use of the top's die and the hand-off views run beside the top's
# sign-off, with their output in logs of their own. Every step runs even
# when an earlier check fails, and the target fails if any did.
# SIGNOFF_FLAGS=--release runs each sign-off with the release bars, and
# VIEWS_RUN names the run in the views.
SIGNOFF_LAYOUT := layout-canceller respin-layout
SIGNOFF_CHECKS := respin-clock-report respin-checks respin-area-use respin-views
SIGNOFF_FLAGS  ?=
SIGNOFF_LOGS    = $(ECR_BUILD)/signoff_logs

signoff:
	@for step in $(SIGNOFF_LAYOUT); do \
	    $(MAKE) --no-print-directory $$step FROM= || exit 1; \
	done
	@rm -rf $(SIGNOFF_LOGS); \
	mkdir -p $(SIGNOFF_LOGS); \
	failed=""; \
	$(MAKE) --no-print-directory signoff-canceller || failed=" signoff-canceller"; \
	( for step in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 \
	        || echo $$step >> $(SIGNOFF_LOGS)/failed; \
	done ) & \
	$(MAKE) --no-print-directory respin-signoff || failed="$$failed respin-signoff"; \
	wait; \
	for step in $(SIGNOFF_CHECKS); do \
	    echo "=== $$step ($(SIGNOFF_LOGS)/$$step.log)"; \
	    grep -h "^SIGNOFF \|PASS\|FAIL" $(SIGNOFF_LOGS)/$$step.log | tail -4; \
	done; \
	if [ -f $(SIGNOFF_LOGS)/failed ]; then failed="$$failed $$(cat $(SIGNOFF_LOGS)/failed | tr '\n' ' ')"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------

check-floorplan:
	tclsh scripts/check_floorplan.tcl $(CANCELLER_BUILD)/placed.def flow/ecr_canceller/config.mk

# A placement whose die differs from its settings, with a pin on the wrong
# edge, a short chain and an unchained flop, must be refused.
check-floorplan-fails:
	mkdir -p $(CANCELLER_BUILD)
	! tclsh scripts/check_floorplan.tcl tests/cases/floorplan_bad/placed.def \
	    tests/cases/floorplan_bad/config.mk > $(CANCELLER_BUILD)/floorplan_bad.log
	grep -q "^FAIL  die 0 0 14 14 differs from DIE_AREA 0 0 20 20" $(CANCELLER_BUILD)/floorplan_bad.log
	@echo "check-floorplan-fails: the bad placement was refused, as it must be"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

ci-flow:
	$(MAKE) global-place-canceller CANCELLER_STAGE=3_3_place_gp
	$(MAKE) equiv-canceller CANCELLER_STAGE=3_3_place_gp
	$(MAKE) early-canceller
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) check-floorplan-spare-fails
	$(MAKE) check-spares-fails
	$(MAKE) early-top
	$(MAKE) respin-early

# ----------------------------------------------------------------------------
# Own checks and CI
# ----------------------------------------------------------------------------

-include checks.mk
include spares.mk
include ci.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include views.mk

# ----------------------------------------------------------------------------
# ECOs on the routed top and the respin of release 1.5
# ----------------------------------------------------------------------------

include eco/eco.mk
include respin/respin.mk
