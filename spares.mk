# ============================================================================
# spares.mk : spare cell check of a level, and its failing cases
# ============================================================================

.PHONY: check-spares check-spares-fails check-floorplan-spare-fails

# ----------------------------------------------------------------------------
# Spare cells of a level
# ----------------------------------------------------------------------------

# The check reads a level's DEF with the kit's LEF files and those of the
# level's macros, and writes the list of spare cells to SPARES_CSV.
# SPARES_LEVEL=ecr_top checks the top, SPARES_STAGE=3_place a placed level.
# SPARES_USED names a metal-only ECO's list of used spare pins
# (instance,pin,net), and the check then judges the level after the ECO.
SPARES_LEVEL ?= ecr_canceller
SPARES_STAGE ?= 6_final
SPARES_DIR    = $(CHECKS_DIR)/spares

SPARES_KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                    asap7sc7p5t_28_SL_1x_220121a.lef)

SPARES_RESULTS_ecr_canceller     = $(CANCELLER_RESULTS)
SPARES_RESULTS_ecr_top           = $(TOP_RESULTS)
SPARES_MACRO_LEFS_ecr_canceller  =
SPARES_MACRO_LEFS_ecr_top        = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
                                   $(or $(ECR_CANCELLER_LEF),$(CANCELLER_BUILD)/abstract/ecr_canceller.lef)

SPARES_DEF  ?= $(SPARES_RESULTS_$(SPARES_LEVEL))/$(SPARES_STAGE).def
SPARES_LEFS ?= $(SPARES_KIT_LEFS) $(SPARES_MACRO_LEFS_$(SPARES_LEVEL))
SPARES_CSV  ?= $(SPARES_DIR)/$(SPARES_LEVEL)_spares.csv
SPARES_USED ?=

# $(1) DEF, $(2) LEF files, $(3) log, $(4) list of spare cells or nothing,
# $(5) list of used spares or nothing
check_spares = $(call checks_layout,scripts/check_spares.tcl,$(3),\
    SPARES_DEF=$(1) SPARES_LEFS="$(2)" SPARES_CSV=$(4) SPARES_USED=$(5))

# A session passes only with its verdict line, so that a crash or a script
# that stops early fails.
check-spares:
	mkdir -p $(SPARES_DIR) $(dir $(SPARES_CSV))
	($(call check_spares,$(SPARES_DEF),$(SPARES_LEFS),$(SPARES_DIR)/$(SPARES_LEVEL).log,$(SPARES_CSV),$(SPARES_USED)))
	grep -q "^SPARES PASS" $(SPARES_DIR)/$(SPARES_LEVEL).log

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# A cell 100 um from the only group, a group without XOR2 whose NAND2 input,
# buffer output and flop clock are wired into the logic, a placement without
# spares and a missing DEF must all be refused. After an ECO, a spare wired
# into the logic but left off the list of used spares, a used spare wired
# otherwise than listed and a row naming a spare that the layout lacks must
# be refused too, and the listed spares wired as listed must pass.
SPARES_BAD   = $(CHECKS_DIR)/spares_bad
SPARES_CASES = tests/cases/spares_far
SPARES_ECO   = tests/cases/spares_used

check-spares-fails:
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	! ($(call check_spares,$(SPARES_CASES)/far_group.def,$(SPARES_KIT_LEFS),$(SPARES_BAD)/far_group.log,))
	grep -q "^FAIL  core: cell far_cell lies 100.4 um from the nearest spare group, over 40.0 um" \
	    $(SPARES_BAD)/far_group.log
	grep -q "^FIGURE spare_worst_distance_um 100.4" $(SPARES_BAD)/far_group.log
	! ($(call check_spares,$(SPARES_CASES)/missing_type.def,$(SPARES_KIT_LEFS),$(SPARES_BAD)/missing_type.log,))
	grep -q "^FAIL  group g01 lacks XOR2, it holds 0" $(SPARES_BAD)/missing_type.log
	grep -q "^FAIL  spare input spare_g01_nand2_0/B is on data_1, not on a spare tie net" $(SPARES_BAD)/missing_type.log
	grep -q "^FAIL  spare output spare_g01_buf_0/Y drives data_2" $(SPARES_BAD)/missing_type.log
	grep -q "^FAIL  spare flop clock spare_g01_sdfh_0/CLK is on clk, not on a spare tie net" \
	    $(SPARES_BAD)/missing_type.log
	grep -q "^PASS  every functional cell within 40.0 um of a spare group" $(SPARES_BAD)/missing_type.log
	! ($(call check_spares,tests/cases/floorplan_bad/placed.def,$(SPARES_KIT_LEFS),$(SPARES_BAD)/none.log,))
	grep -q "^FAIL  no spare cells in placed.def" $(SPARES_BAD)/none.log
	! ($(call check_spares,$(SPARES_BAD)/missing.def,$(SPARES_KIT_LEFS),$(SPARES_BAD)/missing.log,))
	grep -q "^FAIL  no file $(SPARES_BAD)/missing.def" $(SPARES_BAD)/missing.log
	! ($(call check_spares,$(SPARES_ECO)/eco.def,$(SPARES_KIT_LEFS),$(SPARES_BAD)/unlisted.log,,$(SPARES_ECO)/used.csv))
	grep -q "^FAIL  spare input spare_g01_buf_0/A is on data_4, not on a spare tie net, and used.csv does not list the cell" \
	    $(SPARES_BAD)/unlisted.log
	grep -q "^FAIL  spare output spare_g01_buf_0/Y drives data_2, and used.csv does not list the cell" $(SPARES_BAD)/unlisted.log
	grep -q "^PASS  used spare spare_g01_sdfh_0 wired as listed, 5 pins" $(SPARES_BAD)/unlisted.log
	grep -q "^PASS  used spare spare_g01_nand2_0 wired as listed, 3 pins" $(SPARES_BAD)/unlisted.log
	grep -q "^FIGURE spare_cells_used 2" $(SPARES_BAD)/unlisted.log
	! ($(call check_spares,$(SPARES_ECO)/eco.def,$(SPARES_KIT_LEFS),$(SPARES_BAD)/faulty.log,,$(SPARES_ECO)/faulty.csv))
	grep -q "^FAIL  faulty.csv line 12 names spare spare_g02_inv_0, which eco.def does not hold" $(SPARES_BAD)/faulty.log
	grep -q "^FAIL  used spare spare_g01_buf_0 pin A is on data_4, listed on data_3" $(SPARES_BAD)/faulty.log
	grep -q "^FAIL  used spare spare_g01_buf_0 pin Y is on data_2 and not in faulty.csv" $(SPARES_BAD)/faulty.log
	@echo "check-spares-fails: the far cell, the group without XOR2, the placement without spares, the missing DEF, the unlisted used spare and the faulty list of used spares were refused, as expected"

# The floorplan and scan check exempts spare flops from the chains, and a
# functional flop left off them must still be refused.
check-floorplan-spare-fails:
	mkdir -p $(CHECKS_DIR)
	! tclsh scripts/check_floorplan.tcl tests/cases/floorplan_spare/placed.def \
	    tests/cases/floorplan_spare/config.mk > $(CHECKS_DIR)/floorplan_spare.log
	grep -q "^FAIL  1 flops on no chain, first loose$$" $(CHECKS_DIR)/floorplan_spare.log
	! grep -q "spare_g00_sdfh_0" $(CHECKS_DIR)/floorplan_spare.log
	@echo "check-floorplan-spare-fails: the unchained functional flop was refused and the spare flop exempted, as expected"
