# ============================================================================
# top.mk : layout flow of the top level, ecr_top
# ============================================================================

# Included by the root Makefile after tools/tools.mk, which gives $(ORFS) and
# the rule for $(TOP_SYNTH)/netlist.v.

# TOP_FLOW_VARIANT=eco_NAME points the reports, checks and views at the layout
# of the ECO NAME, which stands beside the base layout in the same flow.
TOP_FLOW_VARIANT ?= base
TOP_WORK     = $(TOP_BUILD)/flow
TOP_RESULTS  = $(TOP_WORK)/results/asap7/ecr_top/$(TOP_FLOW_VARIANT)
TOP_KEEP     = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_PICTURE ?= doc/images/ecr_top_placed.png

# The partition's views default to the partition flow's output (see config.mk).
# Naming other views here passes them on to every stage.
TOP_VIEWS    = $(foreach name,ECR_CANCELLER_LEF ECR_CANCELLER_SLOW_LIB ECR_CANCELLER_FAST_LIB ECR_CANCELLER_TYPICAL_LIB, \
                 $(if $($(name)),$(name)=$(abspath $($(name)))))

TOP_ORFS     = $(ORFS) DESIGN_CONFIG=flow/ecr_top/config.mk WORK_HOME=$(TOP_WORK) $(TOP_VIEWS) \
               $(if $(filter-out base,$(TOP_FLOW_VARIANT)),FLOW_VARIANT=$(TOP_FLOW_VARIANT))

.PHONY: top-floorplan top-global-place top-detail-place top-cts top-global-route top-route top-final route-top \
        top-defs top-report top-report-route top-check-place top-clock-report top-clock-report-fails top-views picture-top

# A new netlist starts the flow again from the floorplan. FROM=floorplan,
# place, cts or route restarts it from that stage after a change of its
# scripts.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/netlist.v
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/netlist.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# $(1) last flow stage
define top_flow
	$(if $(FROM),$(TOP_ORFS) clean_$(FROM) $(if $(filter floorplan,$(FROM)),clean_place))
	$(TOP_ORFS) $(TOP_KEEP) $(1)
endef

# $(1) script, $(2) log name, $(3) more variables
define top_run
	$(TOP_ORFS) $(TOP_KEEP) RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) $(3) run
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,floorplan)

top-global-place: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,3_3_place_gp)

top-detail-place: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,place)

top-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,cts)

top-global-route: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,grt)

top-route: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,route)

# Metal fill, the final database, its netlist and parasitics, and the GDS
# with the rings and partitions merged
top-final: $(TOP_RESULTS)/1_2_yosys.v
	$(call top_flow,finish)

# Each stage in a session of its own
TOP_DEF_STAGES = 2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 5_route 6_final

top-defs:
	$(foreach stage,$(basename $(notdir $(wildcard $(TOP_DEF_STAGES:%=$(TOP_RESULTS)/%.odb)))), \
	  $(call top_run,flow/ecr_top/write_def.tcl,write_def_$(stage),STAGE=$(stage)) &&) true

TOP_STAGE ?= 3_place

top-report:
	$(call top_run,flow/ecr_top/report_place.tcl,report_place_$(TOP_STAGE),STAGE=$(TOP_STAGE))

# Routed timing at both corners on the extracted wires
top-report-route:
	$(call top_run,flow/ecr_top/report_route.tcl,report_route,STAGE=6_final)

# Constraints that match nothing, unconstrained endpoints, illegal macros and
# open supplies, in both modes
top-check-place:
	$(call top_run,flow/common/check_place.tcl,check_place_func,STAGE=$(TOP_STAGE) CHECK_SDC=constraints/ecr_top_func.sdc)
	$(call top_run,flow/common/check_place.tcl,check_place_shift,STAGE=$(TOP_STAGE) CHECK_SDC=constraints/ecr_top_shift.sdc)

# Floorplan, grid, scan, placement, DEF of each stage and placed timing at SS
place-top: synth-top
	$(MAKE) top-detail-place
	$(MAKE) top-check-place
	$(MAKE) top-defs
	$(MAKE) check-spares SPARES_LEVEL=ecr_top SPARES_STAGE=3_place
	$(MAKE) top-report
	cp $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/placed.def

# Clock tree, routing and the final layout from the saved placement, then the
# DEF of each stage, routed timing and the clock report
route-top:
	$(MAKE) top-final
	$(MAKE) top-defs
	$(MAKE) top-report-route
	$(MAKE) top-clock-report

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Trunk, regions, stream clocks and gate enables against the specification's
# limits, on the final database unless TOP_CLOCK_STAGE names another
TOP_CLOCK_STAGE ?= 6_final

top-clock-report:
	$(call top_run,scripts/clock_report.tcl,clock_report_$(TOP_CLOCK_STAGE),CLOCK_STAGE=$(TOP_CLOCK_STAGE))

# An insertion limit of 100 ps, which the trunk alone exceeds, must be refused.
top-clock-report-fails:
	! $(call top_run,scripts/clock_report.tcl,clock_report_fails,CLOCK_STAGE=$(TOP_CLOCK_STAGE) CLOCK_LIMITS=insertion=100)

# ----------------------------------------------------------------------------
# Views of the routed top for the chip
# ----------------------------------------------------------------------------

# The abstract and each corner's timing view of mode func, each in a session
# of its own, as for the partition. TOP_VIEW_KINDS=lef writes the abstract
# alone.
TOP_VIEWS_DIR   = $(TOP_BUILD)/abstract$(if $(filter-out base,$(TOP_FLOW_VARIANT)),_$(TOP_FLOW_VARIANT))
TOP_VIEW_KINDS ?= lef slow fast typical

top-views:
	for view in $(TOP_VIEW_KINDS); do \
	    $(call top_run,flow/common/write_views.tcl,write_views_$$view,VIEW_CORNER=$$view \
	        VIEW_STAGE=6_final VIEW_SDC=constraints/ecr_top_views.sdc VIEW_DIR=$(TOP_VIEWS_DIR) \
	        VIEW_ABSTRACT=tools/abstract_lef.tcl) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The placed picture by default; TOP_PICTURE_STAGE=6_final TOP_PICTURE=doc/images/ecr_top_routed.png
# draws the final layout.
TOP_PICTURE_STAGE ?= 3_place

picture-top:
	mkdir -p $(dir $(TOP_PICTURE))
	TOP_DEF=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).def TOP_IMAGE=$(TOP_PICTURE) \
	TOP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
	  $(abspath $(or $(ECR_CANCELLER_LEF),$(CANCELLER_BUILD)/abstract/ecr_canceller.lef))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -log $(TOP_BUILD)/picture.log \
	  flow/ecr_top/picture.tcl
