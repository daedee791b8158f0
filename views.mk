# ============================================================================
# views.mk : hand-off views of both levels for chip integration
# ============================================================================

# Included by the root Makefile after the flows of both levels, whose routed
# databases the views are written from. VIEWS_RUN names the run in the
# manifest and in each SDC, for example VIEWS_RUN=release-1.

VIEWS_DIR     ?= $(ECR_BUILD)/views
VIEWS_RUN     ?= unnamed
VIEWS_COMMIT  := $(shell git rev-parse --short=7 HEAD 2>/dev/null || echo none)$(shell \
                   git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo +changes)
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

# The list of the top's spares that a metal-only ECO has used, if any
VIEWS_SPARES_USED ?=

CANCELLER_FINAL = $(CANCELLER_RESULTS)/6_final
TOP_FINAL       = $(TOP_RESULTS)/6_final

.PHONY: views views-collect views-netlists views-sdc views-reports views-manifest views-sdc-fails

# The partition's abstract and timing views come from its layout target and
# are written again only when missing. Every other view is written afresh.
views:
	test -f $(CANCELLER_FINAL).odb -a -f $(TOP_FINAL).odb || \
	    (echo "views: route both levels first (make layout-canceller place-top route-top)"; exit 1)
	test -f $(CANCELLER_VIEWS)/ecr_canceller.lef || $(MAKE) --no-print-directory abstract-canceller
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory views-collect
	$(MAKE) --no-print-directory check-top-pins CHECKS_TOP_LEF=$(VIEWS_DIR)/ecr_top.lef
	cp $(CHECKS_DIR)/top_pins.log $(VIEWS_DIR)/top_pins.txt
	$(MAKE) --no-print-directory check-spares SPARES_LEVEL=ecr_top SPARES_USED=$(VIEWS_SPARES_USED) \
	    SPARES_CSV=$(VIEWS_DIR)/ecr_top_spares.csv
	$(MAKE) --no-print-directory check-spares SPARES_LEVEL=ecr_canceller SPARES_USED= \
	    SPARES_CSV=$(VIEWS_DIR)/ecr_canceller_spares.csv
	$(MAKE) --no-print-directory views-netlists
	$(MAKE) --no-print-directory views-sdc
	$(MAKE) --no-print-directory views-reports
	$(MAKE) --no-print-directory views-manifest
	$(MAKE) --no-print-directory check-views

# ----------------------------------------------------------------------------
# Layout, abstracts, timing views and parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF is the same
# extraction of the final routes.
views-collect:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(TOP_FINAL).gds $(VIEWS_DIR)/ecr_top.gds
	cp $(TOP_VIEWS_DIR)/ecr_top.lef $(VIEWS_DIR)/
	cp $(CANCELLER_FINAL).gds $(VIEWS_DIR)/ecr_canceller.gds
	cp $(CANCELLER_VIEWS)/ecr_canceller.lef $(VIEWS_DIR)/
	for corner in $(VIEWS_CORNERS); do \
	    cp $(TOP_VIEWS_DIR)/ecr_top_$$corner.lib $(VIEWS_DIR)/ || exit 1; \
	    cp $(CANCELLER_VIEWS)/ecr_canceller_$$corner.lib $(VIEWS_DIR)/ || exit 1; \
	    cp $(TOP_FINAL).spef $(VIEWS_DIR)/ecr_top_$$corner.spef || exit 1; \
	    cp $(CANCELLER_FINAL).spef $(VIEWS_DIR)/ecr_canceller_$$corner.spef || exit 1; \
	done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The routed netlist with every cell, and the one for simulation without fill,
# decap and tap cells. The flow's own final netlist keeps those cells at the
# top and drops them in the partition.
views-netlists:
	$(call top_run,flow/common/write_netlist.tcl,write_netlist,NETLIST_STAGE=6_final \
	    NETLIST_FILE=$(abspath $(VIEWS_DIR))/ecr_top.v NETLIST_SIM_FILE=$(abspath $(VIEWS_DIR))/ecr_top_sim.v)
	$(call canceller_run,flow/common/write_netlist.tcl,write_netlist,NETLIST_STAGE=6_final \
	    NETLIST_FILE=$(abspath $(VIEWS_DIR))/ecr_canceller.v NETLIST_SIM_FILE=$(abspath $(VIEWS_DIR))/ecr_canceller_sim.v)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# One file for each mode and corner, each measured in a session of its own.
# A second session reads the written file and compares every port's worst
# slack with that under the project's SDC, which must agree to 0.01 ps.
VIEWS_WORK       ?= $(ECR_BUILD)/views_work
HANDOFF_TOLERANCE = 0.01

# $(1) run macro, $(2) level, $(3) mode, $(4) corner, $(5) log suffix, $(6) more settings
define handoff_sdc
	$(call $(1),scripts/handoff_sdc.tcl,handoff_sdc_$(3)_$(4)$(5),HANDOFF_RUN=$(VIEWS_RUN) \
	    HANDOFF_COMMIT=$(VIEWS_COMMIT) HANDOFF_SOURCE=constraints/$(2)_$(3).sdc HANDOFF_CORNER=$(4) \
	    HANDOFF_SDC=$(abspath $(VIEWS_DIR))/$(2)_$(3)_$(4).sdc HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	    HANDOFF_SLACKS=$(abspath $(VIEWS_WORK))/$(2)_$(3)_$(4).slacks $(6))
endef

views-sdc:
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)
	for mode in $(VIEWS_MODES); do \
	    for corner in $(VIEWS_CORNERS); do \
	        $(call handoff_sdc,top_run,ecr_top,$${mode},$${corner}) || exit 1; \
	        $(call handoff_sdc,top_run,ecr_top,$${mode},$${corner},_compare,HANDOFF_PHASE=compare) || exit 1; \
	        $(call handoff_sdc,canceller_run,ecr_canceller,$${mode},$${corner}) || exit 1; \
	        $(call handoff_sdc,canceller_run,ecr_canceller,$${mode},$${corner},_compare,HANDOFF_PHASE=compare) || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Reports of the hand-over
# ----------------------------------------------------------------------------

# The clock report is run again on the final database. The power ratio comes
# from the own power check, which runs when its result is missing.
VIEWS_CLOCK_LOG = $(TOP_WORK)/logs/asap7/ecr_top/$(TOP_FLOW_VARIANT)/clock_report_6_final.log

views-reports:
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_STAGE=6_final
	sed -n '/^clock report of/,$$p' $(VIEWS_CLOCK_LOG) | grep -v '^\[INFO' > $(VIEWS_DIR)/clock_report.txt
	grep -q "^clock report: every figure within its limit" $(VIEWS_DIR)/clock_report.txt
	test -f $(CHECKS_DIR)/power/ratio.log || $(MAKE) --no-print-directory check-power
	grep -q "^POWER PASS" $(CHECKS_DIR)/power/ratio.log
	cp $(CHECKS_DIR)/power/ratio.log $(VIEWS_DIR)/power_ratio.txt

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

views-manifest:
	tclsh scripts/views_manifest.tcl $(VIEWS_DIR) $(VIEWS_RUN) $(VIEWS_COMMIT)

# ----------------------------------------------------------------------------
# Failing case of the SDC comparison
# ----------------------------------------------------------------------------

# A partition SDC whose output budgets add the clock arrival in place of
# taking it off must be refused.
VIEWS_SDC_BAD = $(VIEWS_WORK)/output_sign

views-sdc-fails:
	rm -rf $(VIEWS_SDC_BAD)
	mkdir -p $(VIEWS_SDC_BAD)
	sed -f tests/cases/views_sdc_output_sign/handoff.sed $(VIEWS_DIR)/ecr_canceller_func_slow.sdc \
	    > $(VIEWS_SDC_BAD)/ecr_canceller_func_slow.sdc
	! cmp -s $(VIEWS_DIR)/ecr_canceller_func_slow.sdc $(VIEWS_SDC_BAD)/ecr_canceller_func_slow.sdc
	! $(call canceller_run,scripts/handoff_sdc.tcl,handoff_sdc_output_sign,HANDOFF_PHASE=compare \
	    HANDOFF_RUN=$(VIEWS_RUN) HANDOFF_COMMIT=$(VIEWS_COMMIT) HANDOFF_SOURCE=constraints/ecr_canceller_func.sdc \
	    HANDOFF_CORNER=slow HANDOFF_SDC=$(abspath $(VIEWS_SDC_BAD))/ecr_canceller_func_slow.sdc \
	    HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) HANDOFF_SLACKS=$(abspath $(VIEWS_WORK))/ecr_canceller_func_slow.slacks) \
	    > $(VIEWS_SDC_BAD)/compare.log 2>&1
	grep -q "^HANDOFF FAIL: [0-9]* port slacks moved" $(VIEWS_SDC_BAD)/compare.log
	@echo "views-sdc-fails: the output budgets with the wrong sign were refused, as expected"
