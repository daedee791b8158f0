# ============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ============================================================================

# Synthesis gatesyn, place and route laypnr (OpenROAD's commands), equivalence
# eqcheck. Every level runs with at most THREADS threads.

THREADS     ?= 4
GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
EQCHECK     ?= eqcheck

LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RING_LIB    := $(LIB_DIR)/fakeram7_2048x39.lib

# ORFS on the layout tool. The netlist comes from synthesis, so the flow's own
# synthesis target is marked as done (-o) and never run.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) top, $(2) sources, $(3) SDC, $(4) output folder, $(5) black boxes, $(6) macro views
define synthesize
	rm -rf $(4)
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(4)/synth.log
endef

$(CANCELLER_SYNTH)/netlist.v: $(CANCELLER_RTL) $(CANCELLER_SYNTH_SDC) $(CANCELLER_SDC) tools/synth.tcl
	$(call synthesize,ecr_canceller,$(CANCELLER_RTL),$(CANCELLER_SYNTH_SDC),$(CANCELLER_SYNTH),,)

$(TOP_SYNTH)/netlist.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,ecr_top,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),ecr_canceller,$(RING_LIB))

# ----------------------------------------------------------------------------
# Partition flow
# ----------------------------------------------------------------------------

# The tree builder bounds skew only when asked (-max_skew), which leaves room
# under the 70 ps of the partition's share after routing. The slew aim at the
# slow corner keeps clock pins under 60 ps at the typical one.
CANCELLER_CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 50 -max_slew 65

CANCELLER_ORFS    = $(ORFS) DESIGN_CONFIG=flow/ecr_canceller/config.mk WORK_HOME=$(CANCELLER_WORK) \
                    'CTS_ARGS=$(CANCELLER_CTS_ARGS)'
CANCELLER_RESULTS = $(CANCELLER_WORK)/results/asap7/ecr_canceller/base
CANCELLER_KEEP    = -o $(CANCELLER_RESULTS)/1_2_yosys.v -o $(CANCELLER_RESULTS)/1_2_yosys.sdc

# A new netlist starts the flow again from the floorplan. FROM=floorplan,
# place, cts, route or finish restarts it from that stage after a change of
# its scripts, and every later stage is cleaned with it.
$(CANCELLER_RESULTS)/1_2_yosys.v: $(CANCELLER_SYNTH)/netlist.v
	rm -rf $(CANCELLER_WORK)
	mkdir -p $(CANCELLER_RESULTS)
	cp $(CANCELLER_SYNTH)/netlist.v $(CANCELLER_RESULTS)/1_2_yosys.v
	cp $(CANCELLER_SDC) $(CANCELLER_RESULTS)/1_2_yosys.sdc

CLEAN_FROM_floorplan = clean_floorplan clean_place clean_cts clean_route clean_finish
CLEAN_FROM_place     = clean_place clean_cts clean_route clean_finish
CLEAN_FROM_cts       = clean_cts clean_route clean_finish
CLEAN_FROM_route     = clean_route clean_finish
CLEAN_FROM_finish    = clean_finish

# $(1) last ORFS stage target, $(2) more variables
define canceller_flow
	$(if $(FROM),$(CANCELLER_ORFS) $(CLEAN_FROM_$(FROM)))
	$(CANCELLER_ORFS) $(CANCELLER_KEEP) $(2) $(1)
endef

canceller-global-place: $(CANCELLER_RESULTS)/1_2_yosys.v
	$(call canceller_flow,3_3_place_gp)

canceller-detail-place: $(CANCELLER_RESULTS)/1_2_yosys.v
	$(call canceller_flow,place)

# The stages from the clock tree on work on the saved placement and never go
# back to synthesis, whatever the state of the RTL. Global and detailed
# routing run with ROUTE_THREADS.
ROUTE_THREADS ?= 8

canceller-cts:
	$(call canceller_flow,cts)

canceller-global-route:
	$(call canceller_flow,grt,NUM_CORES=$(ROUTE_THREADS))

canceller-route:
	$(call canceller_flow,route,NUM_CORES=$(ROUTE_THREADS))

# Metal fill, the final database, netlist, parasitics and the merged GDS
canceller-final:
	$(call canceller_flow,finish)

# One run of the layout tool on a saved stage, with the flow's settings.
# $(1) script, $(2) log name, $(3) more variables
define canceller_run
	$(CANCELLER_ORFS) $(CANCELLER_KEEP) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3) run
endef

# DEF and netlist of each saved stage, for sign-off, pictures and the other
# tools, each in a session of its own
CANCELLER_DEF_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route

canceller-defs:
	for stage in $(basename $(notdir $(wildcard $(CANCELLER_DEF_STAGES:%=$(CANCELLER_RESULTS)/%.odb)))); do \
	    $(call canceller_run,flow/common/write_def.tcl,write_def_$$stage,STAGE=$$stage) || exit 1; \
	done

canceller-check-place:
	$(call canceller_run,flow/common/check_place.tcl,check_place_func,STAGE=$(CANCELLER_STAGE) CHECK_SDC=constraints/ecr_canceller_func.sdc)
	$(call canceller_run,flow/common/check_place.tcl,check_place_shift,STAGE=$(CANCELLER_STAGE) CHECK_SDC=constraints/ecr_canceller_shift.sdc)

# Timing and clock figures of one stage at each corner
CANCELLER_TIMING_STAGE ?= 3_place

canceller-timing:
	for corner in slow fast typical; do \
	    $(call canceller_run,flow/common/report_timing.tcl,report_timing_$(CANCELLER_TIMING_STAGE)_$$corner,STAGE=$(CANCELLER_TIMING_STAGE) TIMING_CORNER=$$corner) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Views of the routed partition for the top
# ----------------------------------------------------------------------------

# The abstract and each corner's timing view, each in a session of its own.
# CANCELLER_VIEW_KINDS=lef writes the abstract alone.
CANCELLER_VIEWS      = $(CANCELLER_BUILD)/abstract
CANCELLER_VIEW_KINDS ?= lef slow fast typical

canceller-views:
	for view in $(CANCELLER_VIEW_KINDS); do \
	    $(call canceller_run,flow/common/write_views.tcl,write_views_$$view,VIEW_CORNER=$$view \
	        VIEW_STAGE=6_final VIEW_SDC=constraints/ecr_canceller_views.sdc VIEW_DIR=$(CANCELLER_VIEWS) \
	        VIEW_ABSTRACT=tools/abstract_lef.tcl) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Equivalence of the last placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs in inputs/.
CANCELLER_EQUIV_DIR = $(CANCELLER_BUILD)/equiv

canceller-equiv:
	rm -rf $(CANCELLER_EQUIV_DIR)
	mkdir -p $(CANCELLER_EQUIV_DIR)/inputs
	$(call canceller_run,tools/equiv_netlist.tcl,equiv_netlist,STAGE=$(CANCELLER_STAGE) EQUIV_NETLIST=$(abspath $(CANCELLER_EQUIV_DIR))/inputs/netlist.v)
	$(GATESYN) ref --top ecr_canceller --lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --remove-port scan_out --threads $(THREADS) -o $(CANCELLER_EQUIV_DIR)/inputs/ref.v \
	    --findings $(CANCELLER_EQUIV_DIR)/inputs/ref.findings $(CANCELLER_RTL) \
	    > $(CANCELLER_EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(CANCELLER_EQUIV_DIR)/ref.log; exit 1)
	cp -r $(CANCELLER_SYNTH)/stages $(CANCELLER_EQUIV_DIR)/inputs/stages
	sed -e 's|@LIB_DIR@|$(LIB_DIR)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    tools/equiv_canceller.yaml > $(CANCELLER_EQUIV_DIR)/job.yaml
	cd $$(realpath $(CANCELLER_EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# ----------------------------------------------------------------------------
# Points that differ between two netlists of the top
# ----------------------------------------------------------------------------

# The old netlist, with a stub flop for each new register, against the patched
# one, register by register. Exit 1 (not equivalent) is the expected answer;
# the report lists every point that differs. Any other exit fails.
# $(1) folder that holds inputs/old_stub.v and inputs/new.v
ECO_CHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
                   $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
                 $(RING_LIB) $(abspath $(CANCELLER_BUILD)/abstract/ecr_canceller_slow.lib)

define eco_differences
	libs=$$(for lib in $(ECO_CHECK_LIBS); do printf "'%s', " $$lib; done); \
	sed -e "s|@LIBS@|$${libs%, }|" -e 's|@THREADS@|$(THREADS)|' tools/eco_differences.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; test $$status -eq 1
endef
