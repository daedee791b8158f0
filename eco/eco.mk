# ============================================================================
# eco.mk : functional ECO on the routed top
# ============================================================================

# The frozen design's RTL and testbench stay as they are. A change stands in
# eco/NAME/ as patches of rtl/, tb/ and the reference (rtl.patch, tb.patch,
# ref.patch, each where it exists) with its sign-off configuration,
# signoff.toml, and make ECO=NAME applies them to a copy in the build folder
# and runs the ECO on the routed top.
ECO         ?=
ECO_PATCHES  = $(wildcard $(addprefix eco/$(ECO)/,rtl.patch ref.patch tb.patch))
ECO_BUILD    = $(ECR_BUILD)/eco/$(ECO)
ECO_FLOW     = eco_$(ECO)
ECO_SRC      = $(ECO_BUILD)/src
ECO_SYNTH    = $(ECO_BUILD)/synth
ECO_TOP_RTL  = $(subst rtl/,$(ECO_SRC)/rtl/,$(TOP_RTL))

eco_named = $(if $(ECO),,$(error the ECO targets need ECO=NAME, a folder under eco/))

.PHONY: eco-sources eco-synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# A copy of rtl/ and tb/ in $(1) with the patches $(2) applied, and the
# design description with its paths moved to the copy
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	for patch in $(2); do \
	    patch -p1 --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	sed -i -e 's|"rtl/|"$(1)/rtl/|g' -e 's|"tb/|"$(1)/tb/|g' -e 's|"tb"|"$(1)/tb"|g' $(1)/design.json
endef

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*) design.json
	$(eco_named)
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))

eco-sources: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO_SYNTH)/netlist.v: $(ECO_SRC)/design.json $(TOP_SDC) tools/synth.tcl
	$(call synthesize,ecr_top,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_SYNTH),ecr_canceller,$(RING_LIB))

eco-synth: $(ECO_SYNTH)/netlist.v

# ----------------------------------------------------------------------------
# Changed cone
# ----------------------------------------------------------------------------

# The equivalence checker lists the register inputs whose function differs
# between the base layout's synthesized netlist and the patched one. The cone is
# what the patched netlist builds for them, back to nets that the old one has.
ECO_CONE = $(ECO_BUILD)/cone
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef) \
           $(CANCELLER_BUILD)/abstract/ecr_canceller.lef

$(ECO_CONE)/cone.tcl: $(ECO_SYNTH)/netlist.v $(TOP_SYNTH)/netlist.v scripts/eco_cone.py tools/eco_differences.yaml
	rm -rf $(ECO_CONE)
	mkdir -p $(ECO_CONE)/inputs
	cp $(TOP_SYNTH)/netlist.v $(ECO_CONE)/inputs/old.v
	cp $(ECO_SYNTH)/netlist.v $(ECO_CONE)/inputs/new.v
	python3 scripts/eco_cone.py stub $(ECO_CONE)/inputs/old.v $(ECO_CONE)/inputs/new.v \
	    $(ECO_CONE)/inputs/old_stub.v $(ECO_LEFS)
	$(call eco_differences,$(ECO_CONE))
	python3 scripts/eco_cone.py cone $(ECO_CONE)/inputs/old.v $(ECO_CONE)/inputs/new.v $(ECO_CONE)/report.json \
	    $(ECO_CONE)/cone.tcl $(ECO_CONE)/cone.txt $(ECO_LEFS)

eco-cone: $(ECO_CONE)/cone.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO is a variant of the top's flow, eco, beside base. Its stages read
# the base layout's final database and never change it.
ECO_RESULTS = $(TOP_WORK)/results/asap7/ecr_top/$(ECO_FLOW)
ECO_START   = $(TOP_WORK)/results/asap7/ecr_top/base
ECO_ORFS    = $(ORFS) DESIGN_CONFIG=flow/ecr_top/config.mk WORK_HOME=$(TOP_WORK) $(TOP_VIEWS) FLOW_VARIANT=$(ECO_FLOW)

# Cone, dead gates, placement, clock, scan and global routing
eco-place: $(ECO_CONE)/cone.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) RUN_SCRIPT=flow/ecr_top/eco_place.tcl RUN_LOG_NAME_STEM=7_1_eco_place \
	    ECO_START=$(abspath $(ECO_START)/6_final.odb) ECO_CONE=$(abspath $(ECO_CONE)/cone.tcl) run

# Detailed routing, antennas and fill, then the flow's final report, the
# netlist, parasitics and the merged GDS
eco-route:
	$(ECO_ORFS) RUN_SCRIPT=flow/ecr_top/eco_route.tcl RUN_LOG_NAME_STEM=7_4_eco_route run
	cp $(ECO_START)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

# Routed timing at both corners as for the base layout, and the paths into
# the new and changed registers, whose name prefixes eco/NAME/endpoints lists
eco-report:
	$(MAKE) --no-print-directory top-report-route TOP_FLOW_VARIANT=$(ECO_FLOW)
	$(ECO_ORFS) RUN_SCRIPT=flow/ecr_top/eco_report.tcl RUN_LOG_NAME_STEM=7_5_eco_report \
	    ECO_ENDPOINTS="$$(cat eco/$(ECO)/endpoints)" run

# ----------------------------------------------------------------------------
# Metal-only ECO from spare cells
# ----------------------------------------------------------------------------

# An ECO whose folder holds spares.csv rewires spare cells of the routed top
# and adds, removes and moves no cell. The list gives every pin that the ECO
# wires, spare or not, with its net. The nets that it touches are routed on
# M2 to M4 in a scratch session that holds all other wiring, and spliced
# into the start DEF, whose other nets pass through unchanged.
ECO_SPARES_LIST = eco/$(ECO)/spares.csv
ECO_SPARES_DIR  = $(ECO_BUILD)/spares
ECO_ALL_LEFS    = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ECO_LEFS)
ECO_SPARES_ENV  = ECO_OUT=$(ECO_SPARES_DIR) ECO_LEFS="$(ECO_ALL_LEFS)" ECO_THREADS=$(THREADS) \
                  ECO_SPARES=$(ECO_SPARES_LIST) ECO_START_DEF=$(ECO_START)/6_final.def ECO_WINDOW_UM=10 \
                  ECO_ROUTE_HOOKS=tools/eco_route.tcl

eco-spares:
	$(eco_named)
	rm -rf $(ECO_RESULTS) $(ECO_SPARES_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_SPARES_DIR)
	($(call checks_layout,flow/ecr_top/eco_spares.tcl,$(ECO_SPARES_DIR)/eco_spares.log,$(ECO_SPARES_ENV)))
	grep -q "^ECO PASS" $(ECO_SPARES_DIR)/eco_spares.log
	python3 scripts/eco_splice.py $(ECO_START)/6_final.def $(ECO_SPARES_DIR)/eco_scratch.def \
	    $(ECO_SPARES_DIR)/eco_splice.txt $(ECO_SPARES_LIST) $(ECO_SPARES_DIR)/6_spliced.def \
	    $(ECO_SPARES_DIR)/eco_layers.txt
	($(call checks_layout,flow/ecr_top/eco_finish.tcl,$(ECO_SPARES_DIR)/eco_finish.log,$(ECO_SPARES_ENV) \
	    ECO_DEF=$(ECO_SPARES_DIR)/6_spliced.def ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb))
	grep -q "^ECO FINISH PASS" $(ECO_SPARES_DIR)/eco_finish.log
	cp $(ECO_START)/6_1_fill.sdc $(ECO_START)/6_final.sdc $(ECO_RESULTS)/
	$(ECO_ORFS) do-6_report do-gds

# The ECO's area with only the touched nets drawn, for the documents
ECO_PICTURE      ?= doc/images/ecr_top_eco_$(ECO).png
ECO_PICTURE_AREA ?= 186 26 210 46

eco-picture:
	$(eco_named)
	mkdir -p $(dir $(ECO_PICTURE))
	PICTURE_DEF=$(ECO_SPARES_DIR)/6_spliced_touched.def PICTURE_IMAGE=$(ECO_PICTURE) \
	PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_LEFS="$(filter-out %_1x_220121a.lef,$(ECO_LEFS))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -log $(ECO_SPARES_DIR)/picture.log \
	    flow/ecr_top/eco_picture.tcl

# The cone ECO of release 1.2 copies new cells in; a list of spares takes
# the metal-only stage instead.
ifneq ($(wildcard eco/$(ECO)/spares.csv),)
eco-layout: eco-spares
	$(MAKE) eco-report
else
eco-layout: eco-place
	$(MAKE) eco-route
	$(MAKE) eco-report
endif

# The same paths on the start layout, for the record's comparison. Spare
# cells there have no paths yet.
eco-report-start:
	$(ORFS) DESIGN_CONFIG=flow/ecr_top/config.mk WORK_HOME=$(TOP_WORK) $(TOP_VIEWS) FLOW_VARIANT=base \
	    RUN_SCRIPT=flow/ecr_top/eco_report.tcl RUN_LOG_NAME_STEM=7_5_eco_report_start \
	    ECO_ENDPOINTS="$$(grep -v '^spare_' eco/$(ECO)/endpoints)" run

.PHONY: eco-cone eco-place eco-route eco-report eco-report-start eco-layout eco-spares eco-picture

# ----------------------------------------------------------------------------
# Sign-off of the ECO'd top
# ----------------------------------------------------------------------------

# Its own configuration, eco/NAME/signoff.toml, with the patched design
# description. The clock
# report, the own checks and the hand-off views run on the ECO's layout, each
# into a folder of its own beside the base layout's.
ECO_VARIANT = TOP_FLOW_VARIANT=$(ECO_FLOW) CHECKS_DIR=$(ECO_BUILD)/checks

eco-signoff:
	$(eco_named)
	signoff run eco/$(ECO)/signoff.toml -D build=$(ECR_BUILD) -D design=$(ECO_SRC)/design.json \
	    -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff

eco-clock-report:
	$(MAKE) --no-print-directory top-clock-report $(ECO_VARIANT)

eco-checks:
	$(MAKE) --no-print-directory check-fourstate-netlists check-scan check-vt check-top-floorplan \
	    check-flat-timing check-power $(ECO_VARIANT) CHECKS_RTL="$(ECO_TOP_RTL)" CHECKS_TB=$(ECO_SRC)/tb
	$(if $(wildcard $(ECO_SPARES_LIST)),$(MAKE) --no-print-directory check-spares SPARES_LEVEL=ecr_top \
	    SPARES_USED=$(ECO_SPARES_LIST) $(ECO_VARIANT))

eco-area-use:
	$(MAKE) --no-print-directory area-use $(ECO_VARIANT)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VARIANT) VIEWS_DIR=$(ECO_BUILD)/views \
	    VIEWS_WORK=$(ECO_BUILD)/views_work CHECKS_RTL="$(ECO_TOP_RTL)" CHECKS_TB=$(ECO_SRC)/tb \
	    VIEWS_SPARES_USED=$(wildcard $(ECO_SPARES_LIST))

.PHONY: eco-signoff eco-clock-report eco-checks eco-area-use eco-views

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# An equivalence answer with an undecided point must stop the cone.
eco-cone-fails:
	mkdir -p $(ECO_BUILD)
	! python3 scripts/eco_cone.py cone $(addprefix tests/cases/eco_cone_undecided/,old.v new.v report.json) \
	    $(ECO_BUILD)/cone_bad.tcl $(ECO_BUILD)/cone_bad.txt \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef > $(ECO_BUILD)/cone_bad.log 2>&1
	grep -q "^eco_cone: the check gave no full list of differences (INCONCLUSIVE)" $(ECO_BUILD)/cone_bad.log
	@echo "eco-cone-fails: the undecided answer was refused, as expected"

.PHONY: eco-cone-fails
