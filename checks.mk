# ============================================================================
# checks.mk : own checks beside sign-off, and their failing cases
# ============================================================================

include tools/checks_tools.mk

CHECKS_DIR               := $(ECR_BUILD)/checks
CHECKS_STAGE             ?= final
CHECKS_LEVELS             = $(CHECKS_DIR)/levels_$(CHECKS_STAGE)
CHECKS_CANCELLER_RESULTS ?= $(CANCELLER_BUILD)/flow/results/asap7/ecr_canceller/base
CHECKS_TOP_RESULTS       ?= $(TOP_RESULTS)
CHECKS_RTL               ?= $(TOP_RTL)
CHECKS_TB                ?= tb
CHECKS_SEED              ?= 1
CHECKS_CELLS             := $(CHECKS_DIR)/cells
CHECKS_CELL_MODELS        = $(wildcard $(CHECKS_CELLS)/*.v)
CHECKS_KIT_MODELS        := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: checks checks-fail checks-cells checks-export-canceller checks-export-top \
        check-fourstate check-fourstate-fails check-fourstate-netlists check-fourstate-netlists-fails \
        check-scan check-scan-fails \
        check-vt check-vt-fails check-flat-timing check-flat-timing-fails check-power check-power-fails \
        check-top-floorplan check-top-floorplan-fails check-release-bound check-release-bound-fails \
        check-cancel-bound-fails check-guard-fails check-guard-arming check-guard-arming-fails \
        check-views check-views-fails check-top-pins check-top-pins-fails area-use

checks: check-fourstate check-fourstate-netlists check-scan check-vt check-top-floorplan check-flat-timing \
        check-power check-release-bound check-guard-arming
checks-fail: check-fourstate-fails check-fourstate-netlists-fails check-scan-fails check-vt-fails \
             check-top-floorplan-fails check-flat-timing-fails check-power-fails check-release-bound-fails \
             check-cancel-bound-fails check-guard-fails check-guard-arming-fails check-views-fails \
             views-sdc-fails check-top-pins-fails check-spares-fails check-floorplan-spare-fails

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells behave alike, so
# run-time copies under their names serve the netlists.
checks-cells:
	rm -rf $(CHECKS_CELLS)
	mkdir -p $(CHECKS_CELLS)
	for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do \
	    cp $(CHECKS_KIT_MODELS)/asap7sc7p5t_$$family.v $(CHECKS_CELLS)/$${family}_R.v || exit 1; \
	    for vt in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECKS_KIT_MODELS)/asap7sc7p5t_$$family.v \
	            > $(CHECKS_CELLS)/$${family}_$$vt.v || exit 1; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Levels as the checks read them
# ----------------------------------------------------------------------------

# The final database of a level when it exists, else the placed one with
# parasitics estimated from the placement. CHECKS_STAGE=placed takes the placed
# database of every level, for a rehearsal while one level is still routing.
checks_database = $(if $(filter placed,$(CHECKS_STAGE)),$(1)/3_place.odb,$(firstword $(wildcard $(1)/6_final.odb) $(1)/3_place.odb))
checks_stage    = $(if $(filter 6_final.odb,$(notdir $(call checks_database,$(1)))),routed,placed)

# $(1) level, $(2) flow results
define checks_export
	rm -rf $(CHECKS_LEVELS)/$(1)
	mkdir -p $(CHECKS_LEVELS)/$(1)
	$(call checks_layout,scripts/export_level.tcl,$(CHECKS_LEVELS)/$(1)/export.log,\
	    EXPORT_DB=$(call checks_database,$(2)) EXPORT_STAGE=$(call checks_stage,$(2)) EXPORT_DIR=$(CHECKS_LEVELS)/$(1))
endef

checks-export-canceller:
	$(call checks_export,ecr_canceller,$(CHECKS_CANCELLER_RESULTS))

checks-export-top:
	$(call checks_export,ecr_top,$(CHECKS_TOP_RESULTS))

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------

CHECKS_FOURSTATE_SOURCES = $(abspath $(1) models/fakeram7_2048x39.sv scripts/fourstate_sim.sv) \
    --seed $(CHECKS_SEED) +seed=$(CHECKS_SEED)

check-fourstate: checks-cells
	mkdir -p $(CHECKS_DIR)/fourstate
	$(call checks_simulate,$(CHECKS_DIR)/fourstate,ecr_fourstate_sim,$(call CHECKS_FOURSTATE_SOURCES,$(CHECKS_RTL)),fourstate.log)

# The read sequencer's pair buffer pointers without their reset leave the
# partitions' smp_valid unknown, which must be found.
CHECKS_FOURSTATE_BAD = $(CHECKS_DIR)/fourstate_bad

check-fourstate-fails: checks-cells
	rm -rf $(CHECKS_FOURSTATE_BAD)
	mkdir -p $(CHECKS_FOURSTATE_BAD)/rtl
	cp $(CHECKS_RTL) $(CHECKS_FOURSTATE_BAD)/rtl/
	sed -f tests/cases/checks_fourstate_no_reset/ecr_read_seq.sed rtl/ecr_read_seq.sv \
	    > $(CHECKS_FOURSTATE_BAD)/rtl/ecr_read_seq.sv
	! cmp -s rtl/ecr_read_seq.sv $(CHECKS_FOURSTATE_BAD)/rtl/ecr_read_seq.sv
	! ($(call checks_simulate,$(CHECKS_FOURSTATE_BAD),ecr_fourstate_sim,\
	    $(call CHECKS_FOURSTATE_SOURCES,$(addprefix $(CHECKS_FOURSTATE_BAD)/rtl/,$(notdir $(CHECKS_RTL)))),fourstate.log))
	grep -q "^unknown: u_canceller_[0-3].smp_valid" $(CHECKS_FOURSTATE_BAD)/fourstate.log
	@echo "check-fourstate-fails: the unknown smp_valid was found, as expected"

# ----------------------------------------------------------------------------
# Four-state simulation of the final netlists
# ----------------------------------------------------------------------------

# The partition alone under its own bench, then the top with its partitions
# under the bench of the RTL check. The package only lends the benches their
# sizes.
CHECKS_FOURSTATE_CANCELLER = $(CHECKS_LEVELS)/ecr_canceller/netlist.v
CHECKS_FOURSTATE_TOP       = $(CHECKS_LEVELS)/ecr_top/netlist.v
CHECKS_FOURSTATE_PARTITION = $(abspath rtl/ecr_pkg.sv $(1) scripts/fourstate_canceller.sv) \
    --seed $(CHECKS_SEED) +seed=$(CHECKS_SEED)

# $(1) run folder, $(2) partition netlist, $(3) log name, $(4) plusargs
checks_fourstate_canceller = $(call checks_simulate,$(1),ecr_fourstate_canceller,\
    $(call CHECKS_FOURSTATE_PARTITION,$(2)) $(4),$(3))

# $(1) run folder, $(2) partition netlist, $(3) log name, $(4) plusargs
checks_fourstate_top = $(call checks_simulate,$(1),ecr_fourstate_sim,\
    $(call CHECKS_FOURSTATE_SOURCES,rtl/ecr_pkg.sv $(CHECKS_FOURSTATE_TOP) $(2)) $(4),$(3))

check-fourstate-netlists: checks-cells checks-export-canceller checks-export-top
	rm -rf $(CHECKS_DIR)/fourstate_canceller $(CHECKS_DIR)/fourstate_top
	mkdir -p $(CHECKS_DIR)/fourstate_canceller $(CHECKS_DIR)/fourstate_top
	$(call checks_fourstate_canceller,$(CHECKS_DIR)/fourstate_canceller,$(CHECKS_FOURSTATE_CANCELLER),fourstate.log)
	$(call checks_fourstate_top,$(CHECKS_DIR)/fourstate_top,$(CHECKS_FOURSTATE_CANCELLER),fourstate.log)

# A partition netlist whose pass_done flop holds its own output leaves
# pass_done unknown at both levels. A partition run with a single pass is
# too little traffic to judge. The top run of that netlist skips the replay,
# because the unknown values then flood the top and the full sequence takes
# about four minutes.
CHECKS_FOURSTATE_NETLIST_BAD = $(CHECKS_DIR)/fourstate_netlists_bad

check-fourstate-netlists-fails: checks-cells checks-export-canceller checks-export-top
	rm -rf $(CHECKS_FOURSTATE_NETLIST_BAD)
	mkdir -p $(CHECKS_FOURSTATE_NETLIST_BAD)
	sed -f tests/cases/checks_fourstate_netlist_hold/ecr_canceller.sed $(CHECKS_FOURSTATE_CANCELLER) \
	    > $(CHECKS_FOURSTATE_NETLIST_BAD)/ecr_canceller.v
	! cmp -s $(CHECKS_FOURSTATE_CANCELLER) $(CHECKS_FOURSTATE_NETLIST_BAD)/ecr_canceller.v
	! ($(call checks_fourstate_canceller,$(CHECKS_FOURSTATE_NETLIST_BAD),\
	    $(CHECKS_FOURSTATE_NETLIST_BAD)/ecr_canceller.v,canceller.log))
	grep -q "^unknown: pass_done at" $(CHECKS_FOURSTATE_NETLIST_BAD)/canceller.log
	! ($(call checks_fourstate_top,$(CHECKS_FOURSTATE_NETLIST_BAD),\
	    $(CHECKS_FOURSTATE_NETLIST_BAD)/ecr_canceller.v,top.log,+capture_ns=500 +replay_ns=0))
	grep -q "^unknown: u_canceller_[0-3].pass_done at" $(CHECKS_FOURSTATE_NETLIST_BAD)/top.log
	! ($(call checks_fourstate_canceller,$(CHECKS_FOURSTATE_NETLIST_BAD),\
	    $(CHECKS_FOURSTATE_CANCELLER),quiet.log,+passes=0))
	grep -q "FOURSTATE FAIL: too little traffic" $(CHECKS_FOURSTATE_NETLIST_BAD)/quiet.log
	@echo "check-fourstate-netlists-fails: the held pass_done and the quiet run were refused, as expected"

# ----------------------------------------------------------------------------
# Release and cancel bounds inside the controller
# ----------------------------------------------------------------------------

# The bench with its monitor bound into ecr_replay_ctrl, on the RTL, in every
# run that releases or cancels a window. Sign-off's bench may not reach inside
# the design, and its mutant runs read the RTL flattened, so this check carries
# the monitor.
CHECKS_RELEASE       = $(CHECKS_DIR)/release_bound
CHECKS_RELEASE_RUNS  = freeze,3 release,4 alignment,5 acceptance,10 cancel,12
CHECKS_RELEASE_BENCH = -I$(abspath $(CHECKS_TB)) $(abspath $(CHECKS_TB)/ecr_ref_pkg.sv tb/ecr_release_check.sv $(CHECKS_TB)/ecr_tb.sv \
    models/fakeram7_2048x39.sv)

# The cancel run must check cancels of every cause, and some that meet a word
# at the write stage
CHECKS_CANCEL_RUN    = cancel
CHECKS_CANCEL_COUNTS = ^CANCELS [1-9][0-9]* checked, on a first word [1-9][0-9]* downstream and [1-9][0-9]* upstream, \
    on an offset change [1-9][0-9]*, on a capture stop [1-9][0-9]*, [1-9][0-9]* with a word

# A run passes with BENCH PASS and the monitor's counts of checked releases
# and cancels.
# $(1) run folder, $(2) RTL files, $(3) runs other than the usual ones
checks_release_runs = rm -rf $(1); mkdir -p $(1); status=0; \
    for run in $(or $(3),$(CHECKS_RELEASE_RUNS)); do \
        test=$${run%,*}; seed=$${run\#*,}; \
        ( $(call checks_simulate,$(1),ecr_tb,$(abspath $(2)) $(CHECKS_RELEASE_BENCH) \
            +test=$$test +seed=$$seed +period_ns=1.0,$$test.log) ) > /dev/null || status=1; \
        grep -q "^BENCH PASS" $(1)/$$test.log || status=1; \
        grep -q "^RELEASES [0-9]* checked" $(1)/$$test.log || status=1; \
        grep -q "^CANCELS [0-9]* checked" $(1)/$$test.log || status=1; \
        if [ $$test = $(CHECKS_CANCEL_RUN) ] && ! grep -q "$(CHECKS_CANCEL_COUNTS)" $(1)/$$test.log; then \
            echo "test=$$test: a cancel cause, or a cancel with a word at the write stage, was not checked"; \
            status=1; \
        fi; \
        grep -h "^ERROR" $(1)/$$test.log | head -20; \
        echo "test=$$test,seed=$$seed: $$(grep -h '^RELEASES\|^CANCELS\|^BOUNDS\|^BENCH' $(1)/$$test.log | tr '\n' ' ')"; \
    done; \
    exit $$status

check-release-bound: checks-cells
	$(call checks_release_runs,$(CHECKS_RELEASE),$(CHECKS_RTL))

# A release bound that leaves out the word at the write stage must be found.
CHECKS_RELEASE_BAD = $(CHECKS_DIR)/release_bound_bad

check-release-bound-fails: checks-cells
	rm -rf $(CHECKS_RELEASE_BAD)
	mkdir -p $(CHECKS_RELEASE_BAD)/rtl
	cp $(CHECKS_RTL) $(CHECKS_RELEASE_BAD)/rtl/
	sed -f tests/cases/checks_release_bound_word/ecr_replay_ctrl.sed rtl/ecr_replay_ctrl.sv \
	    > $(CHECKS_RELEASE_BAD)/rtl/ecr_replay_ctrl.sv
	! cmp -s rtl/ecr_replay_ctrl.sv $(CHECKS_RELEASE_BAD)/rtl/ecr_replay_ctrl.sv
	! ( $(call checks_release_runs,$(CHECKS_RELEASE_BAD)/runs,$(addprefix $(CHECKS_RELEASE_BAD)/rtl/,$(notdir $(CHECKS_RTL)))) )
	grep -q "^ERROR .*release of channel .* one past the word .* at the write stage in that cycle" \
	    $(CHECKS_RELEASE_BAD)/runs/release.log
	@echo "check-release-bound-fails: the release bound without the word at the write stage was found, as expected"

# A cancel bound that leaves out the word at the write stage must be found,
# and so must one past a first word or re-aligned word that the cancel keeps.
CHECKS_CANCEL_BAD  = $(CHECKS_DIR)/cancel_bound_bad
CHECKS_CANCEL_ONLY = cancel,12

check-cancel-bound-fails: checks-cells
	rm -rf $(CHECKS_CANCEL_BAD)
	mkdir -p $(CHECKS_CANCEL_BAD)/rtl
	cp $(CHECKS_RTL) $(CHECKS_CANCEL_BAD)/rtl/
	sed -f tests/cases/checks_cancel_bound_word/ecr_replay_ctrl.sed rtl/ecr_replay_ctrl.sv \
	    > $(CHECKS_CANCEL_BAD)/rtl/ecr_replay_ctrl.sv
	! cmp -s rtl/ecr_replay_ctrl.sv $(CHECKS_CANCEL_BAD)/rtl/ecr_replay_ctrl.sv
	! ( $(call checks_release_runs,$(CHECKS_CANCEL_BAD)/runs,$(addprefix $(CHECKS_CANCEL_BAD)/rtl/,$(notdir $(CHECKS_RTL)))) )
	grep -q "^ERROR .*cancel on a capture stop of channel .* one past the word .* at the write stage in that cycle" \
	    $(CHECKS_CANCEL_BAD)/runs/cancel.log
	sed -f tests/cases/checks_cancel_bound_own_count/ecr_replay_ctrl.sed rtl/ecr_replay_ctrl.sv \
	    > $(CHECKS_CANCEL_BAD)/rtl/ecr_replay_ctrl.sv
	! cmp -s rtl/ecr_replay_ctrl.sv $(CHECKS_CANCEL_BAD)/rtl/ecr_replay_ctrl.sv
	! ( $(call checks_release_runs,$(CHECKS_CANCEL_BAD)/own_count,\
	    $(addprefix $(CHECKS_CANCEL_BAD)/rtl/,$(notdir $(CHECKS_RTL))),$(CHECKS_CANCEL_ONLY)) )
	grep -q "^ERROR .*cancel on .*the count of the .* word .* at the write stage, which the cancel keeps" \
	    $(CHECKS_CANCEL_BAD)/own_count/cancel.log
	@echo "check-cancel-bound-fails: the cancel bounds without the word at the write stage and past a kept first word were found, as expected"

# ----------------------------------------------------------------------------
# Assertion guards
# ----------------------------------------------------------------------------

# The assertions start after four consecutive edges of reset and must lose no
# cycle after the bench's first reset ends. A partition that loads a pass
# start at the last edge of its reset while a pass runs must fire
# start_when_idle, and a controller whose replay command is high through the
# reset must fire wake_limit, each at the first edge at which its check is on.
# In the run below that is 43.75 ns for wake_limit, the edge at which
# core_srst_n rises, and 1,753.75 ns for start_when_idle, the first edge of
# partition 0 after its reset, because its gate stays shut from the second
# edge after the release until the first register access to it. The register
# run of the testbench with PASS_DONE reaches that access 90 ns later than
# the one before it did (1,663.75 ns).
CHECKS_GUARD_BAD   = $(CHECKS_DIR)/guard_bad
CHECKS_GUARD_BENCH = -I$(abspath $(CHECKS_TB)) $(abspath $(CHECKS_TB)/ecr_ref_pkg.sv $(CHECKS_TB)/ecr_tb.sv models/fakeram7_2048x39.sv) \
    +test=$(CHECKS_GUARD_TEST) +seed=1 +period_ns=1.0
CHECKS_GUARD_TEST  = registers

# $(1) case, $(2) RTL file, $(3) first report of the assertion
checks_guard_case = rm -rf $(CHECKS_GUARD_BAD)/$(1) \
    && mkdir -p $(CHECKS_GUARD_BAD)/$(1)/rtl \
    && cp $(CHECKS_RTL) $(CHECKS_GUARD_BAD)/$(1)/rtl/ \
    && sed -f tests/cases/$(1)/$(basename $(notdir $(2))).sed $(2) > $(CHECKS_GUARD_BAD)/$(1)/rtl/$(notdir $(2)) \
    && ! cmp -s $(2) $(CHECKS_GUARD_BAD)/$(1)/rtl/$(notdir $(2)) \
    && ! ( $(call checks_simulate,$(CHECKS_GUARD_BAD)/$(1),ecr_tb,\
        $(addprefix $(abspath $(CHECKS_GUARD_BAD)/$(1)/rtl)/,$(notdir $(CHECKS_RTL))) $(CHECKS_GUARD_BENCH),run.log) ) \
        > /dev/null \
    && grep -m 1 -A 1 "ProcAssertFail" $(CHECKS_GUARD_BAD)/$(1)/run.log | grep "Time: $(3)"

check-guard-fails: checks-cells
	$(call checks_guard_case,checks_guard_start_when_idle,rtl/ecr_canceller.sv,1753750  Scope: ecr_tb.dut.u_canceller_0.start_when_idle$$)
	$(call checks_guard_case,checks_guard_wake_limit,rtl/ecr_replay_ctrl.sv,43750  Scope: ecr_tb.dut.g_wake.0..wake_limit$$)
	@echo "check-guard-fails: start_when_idle and wake_limit fired at the first edge after the reset, as expected"

# Each guard must arm at the edge that the specification's bound gives, for
# the sixteen start values of the top's first release stage, settle and
# srst_n and of partition 0's srst_n, on the RTL. A partition guard armed at
# the second edge of reset must be refused.
CHECKS_ARMING          = $(CHECKS_DIR)/guard_arming
CHECKS_ARMING_EXPECTED = tests/cases/guard_arming/expected.txt
CHECKS_ARMING_BENCH    = -I$(abspath $(CHECKS_TB)) $(abspath $(CHECKS_TB)/ecr_ref_pkg.sv $(CHECKS_TB)/ecr_tb.sv models/fakeram7_2048x39.sv \
    scripts/guard_arming.sv) +test=$(CHECKS_GUARD_TEST) +seed=1 +period_ns=1.0

# $(1) run folder, $(2) RTL files
checks_arming_runs = rm -rf $(1); mkdir -p $(1); \
    for first in 0 1; do for settle in 0 1; do for top in 0 1; do for part in 0 1; do \
        name=$$first$$settle$$top$$part; \
        ( cd $(1) && poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps \
            -nospecify $(foreach model,$(CHECKS_CELL_MODELS),-v $(abspath $(model))) $(abspath $(2)) \
            $(CHECKS_ARMING_BENCH) +first_stage=$$first +settle=$$settle +top_srst_n=$$top \
            +partition_srst_n=$$part --top ecr_tb --top ecr_guard_arming > $$name.log 2>&1 ) || true; \
        grep -h "^ARMING" $(1)/$$name.log || echo "ARMING start $$name: no result"; \
    done; done; done; done > $(1)/arming.txt; \
    grep -h "^ARMING" $(CHECKS_ARMING_EXPECTED) | diff - $(1)/arming.txt

check-guard-arming: checks-cells
	$(call checks_arming_runs,$(CHECKS_ARMING),$(CHECKS_RTL))
	@echo "check-guard-arming: every guard armed at its expected edge from all 16 start values"

check-guard-arming-fails: checks-cells
	rm -rf $(CHECKS_ARMING)_bad
	mkdir -p $(CHECKS_ARMING)_bad/rtl
	cp $(CHECKS_RTL) $(CHECKS_ARMING)_bad/rtl/
	sed -f tests/cases/checks_guard_arming_early/ecr_canceller.sed rtl/ecr_canceller.sv \
	    > $(CHECKS_ARMING)_bad/rtl/ecr_canceller.sv
	! cmp -s rtl/ecr_canceller.sv $(CHECKS_ARMING)_bad/rtl/ecr_canceller.sv
	! ( $(call checks_arming_runs,$(CHECKS_ARMING)_bad/runs,\
	    $(addprefix $(CHECKS_ARMING)_bad/rtl/,$(notdir $(CHECKS_RTL)))) )
	grep -q "levels=001100 top=7 partition=2$$" $(CHECKS_ARMING)_bad/runs/arming.txt
	@echo "check-guard-arming-fails: the guard armed at the second edge of reset was refused, as expected"

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# $(1) run folder, $(2) top module, $(3) netlists
define checks_flush_count
	rm -rf $(1)
	mkdir -p $(1)
	tclsh scripts/scan_flush.tcl $(2) $(1)/flush.f $(3)
endef

# $(1) run folder, $(2) netlists, $(3) more sources and defines
checks_flush = $(call checks_simulate,$(1),ecr_scan_flush,$(abspath $(2)) $(3) $(abspath scripts/scan_flush.sv) -f flush.f,flush.log)

# The specification's longest chain
CHECKS_SCAN_MAX_LENGTH := 1400

CHECKS_SCAN_CANCELLER = $(CHECKS_LEVELS)/ecr_canceller/netlist.v
CHECKS_SCAN_TOP       = $(CHECKS_LEVELS)/ecr_top/netlist.v $(CHECKS_LEVELS)/ecr_canceller/netlist.v

check-scan: checks-cells checks-export-canceller checks-export-top
	$(call checks_flush_count,$(CHECKS_DIR)/scan_canceller,ecr_canceller,$(CHECKS_SCAN_CANCELLER))
	$(call checks_flush,$(CHECKS_DIR)/scan_canceller,$(CHECKS_SCAN_CANCELLER),+max_length=$(CHECKS_SCAN_MAX_LENGTH))
	$(call checks_flush_count,$(CHECKS_DIR)/scan_top,ecr_top,$(CHECKS_SCAN_TOP))
	$(call checks_flush,$(CHECKS_DIR)/scan_top,$(CHECKS_SCAN_TOP),$(abspath models/fakeram7_2048x39.sv) +define+FLUSH_TOP \
	    +max_length=$(CHECKS_SCAN_MAX_LENGTH))

# A partition netlist with a chain cut after its first flop, an inverter at
# the end of another and a flop on no chain, judged against a longest chain
# of two flops.
check-scan-fails: checks-cells
	$(call checks_flush_count,$(CHECKS_DIR)/scan_bad,ecr_canceller,tests/cases/checks_scan_broken/ecr_canceller.v)
	! ($(call checks_flush,$(CHECKS_DIR)/scan_bad,tests/cases/checks_scan_broken/ecr_canceller.v,+max_length=2))
	grep -q "^    1 .*data differs" $(CHECKS_DIR)/scan_bad/flush.log
	grep -q "^    2 .*data differs" $(CHECKS_DIR)/scan_bad/flush.log
	grep -q "^chains hold 7 flops, the netlist 9" $(CHECKS_DIR)/scan_bad/flush.log
	grep -q "longer than 2 flops" $(CHECKS_DIR)/scan_bad/flush.log
	@echo "check-scan-fails: the cut chain, the extra inverter, the unchained flop and the long chain were found, as expected"

# ----------------------------------------------------------------------------
# SLVT share and partition utilization
# ----------------------------------------------------------------------------

check-vt: checks-export-canceller checks-export-top
	tclsh scripts/vt_share.tcl $(CHECKS_LEVELS)/ecr_canceller/layout.def $(CHECKS_LEVELS)/ecr_top/layout.def \
	    | tee $(CHECKS_DIR)/vt_share.log; exit $${PIPESTATUS[0]}

# Half the cells SLVT at both levels, and a partition fuller than its rows
check-vt-fails:
	mkdir -p $(CHECKS_DIR)
	! tclsh scripts/vt_share.tcl tests/cases/checks_vt_over/ecr_canceller.def tests/cases/checks_vt_over/ecr_top.def \
	    > $(CHECKS_DIR)/vt_bad.log
	grep -q "^FAIL  block SLVT share 50.0%" $(CHECKS_DIR)/vt_bad.log
	grep -q "^FAIL  ecr_canceller utilization" $(CHECKS_DIR)/vt_bad.log
	@echo "check-vt-fails: the SLVT share and the utilization were refused, as expected"

# ----------------------------------------------------------------------------
# Top outline, macro channels and pin edges
# ----------------------------------------------------------------------------

CHECKS_RING_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef

check-top-floorplan: checks-export-top
	python3 scripts/check_top_floorplan.py $(CHECKS_LEVELS)/ecr_top/layout.def \
	    flow/ecr_top/config.mk \
	    $(CHECKS_RING_LEF) $(or $(ECR_CANCELLER_LEF),$(CANCELLER_BUILD)/abstract/ecr_canceller.lef) \
	    | tee $(CHECKS_DIR)/top_floorplan.log; exit $${PIPESTATUS[0]}

# The top's outline and ports as release 1.2 has them, from its LEF view
CHECKS_TOP_LEF ?= $(TOP_VIEWS_DIR)/ecr_top.lef

check-top-pins:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/top_pins.py compare $(CHECKS_TOP_LEF) flow/ecr_top/pins_release_1_2.txt \
	    | tee $(CHECKS_DIR)/top_pins.log; exit $${PIPESTATUS[0]}

# A port moved by one track must be refused.
check-top-pins-fails:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/top_pins.py compare tests/cases/top_pins_moved/ecr_top.lef \
	    tests/cases/top_pins_moved/table.txt > $(CHECKS_DIR)/top_pins_moved.log
	grep -q "^  only in the LEF:   pin bf_report\[10\] INPUT M4 353.832 10.272" $(CHECKS_DIR)/top_pins_moved.log
	@echo "check-top-pins-fails: the moved port was refused, as expected"

# A die off its settings and outside the outline targets, a 14 um channel, a
# port on the wrong edge, an unplaced port, ports above their strips and
# core_clk away from the middle
check-top-floorplan-fails:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_top_floorplan.py tests/cases/checks_top_floorplan/top.def \
	    tests/cases/checks_top_floorplan/config.mk tests/cases/checks_top_floorplan/macros.lef \
	    > $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  die 0 0 200 120 differs from DIE_AREA 0 0 200 110" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  die area 24000 um2 over 20000" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  aspect 1.667 outside 1.45 to 1.55" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  channel u_ring_us_0.u_ram to u_canceller_0 is 14.00 um" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  port dsin_valid on the east edge" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  port rp_ready is not placed" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  port bf_valid reaches 70.05 um, above the lowest partition" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  port dsin_valid reaches 60.05 um, above the ring bank" $(CHECKS_DIR)/top_floorplan_bad.log
	grep -q "^FAIL  core_clk 10.00 um from the middle of the south edge" $(CHECKS_DIR)/top_floorplan_bad.log
	@echo "check-top-floorplan-fails: the outline, the wide channel and the misplaced ports were refused, as expected"

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

CHECKS_FLAT = $(CHECKS_DIR)/flat_$(CHECKS_STAGE)

# $(1) mode, $(2) corner, $(3) run folder, $(4) more settings
checks_flat = $(call checks_layout,scripts/flat_timing.tcl,$(3)/$(1)_$(2).log,\
    FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP=$(CHECKS_LEVELS)/ecr_top \
    FLAT_PARTITION=$(CHECKS_LEVELS)/ecr_canceller FLAT_REPORT=$(3)/$(1)_$(2).rpt $(4))

check-flat-timing: checks-export-canceller checks-export-top
	rm -rf $(CHECKS_FLAT)
	mkdir -p $(CHECKS_FLAT)
	status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        ($(call checks_flat,$${mode},$${corner},$(CHECKS_FLAT),)) || status=1; \
	    done; \
	done; \
	exit $$status

# Uncertainty that no path meets, and a partition without parasitics, must
# both be refused.
CHECKS_FLAT_BAD = $(CHECKS_DIR)/flat_bad

check-flat-timing-fails: checks-export-canceller checks-export-top
	rm -rf $(CHECKS_FLAT_BAD)
	mkdir -p $(CHECKS_FLAT_BAD)/bare_partition
	! ($(call checks_flat,func,slow,$(CHECKS_FLAT_BAD),FLAT_SDC=tests/cases/checks_flat_uncertain/ecr_top_func.sdc))
	grep -q "^FLAT FAIL (func, slow): setup slack .* hold slack" $(CHECKS_FLAT_BAD)/func_slow.log
	cp $(CHECKS_LEVELS)/ecr_canceller/netlist.v $(CHECKS_LEVELS)/ecr_canceller/stage $(CHECKS_FLAT_BAD)/bare_partition/
	! ($(call checks_flat,func,fast,$(CHECKS_FLAT_BAD),FLAT_PARTITION=$(CHECKS_FLAT_BAD)/bare_partition))
	grep -q "^FLAT FAIL: no .*parasitics.spef" $(CHECKS_FLAT_BAD)/func_fast.log
	@echo "check-flat-timing-fails: the missed uncertainty and the missing parasitics were refused, as expected"

# ----------------------------------------------------------------------------
# Idle to full-load power
# ----------------------------------------------------------------------------

# The testbench's workload run on the RTL gives the idle and full-load windows.
# The same run on the netlists of both levels must pass too, agree on the
# windows and write the activity of each.
CHECKS_POWER          = $(CHECKS_DIR)/power
CHECKS_POWER_RUN     ?= +test=workload +seed=1 +period_ns=1.0
CHECKS_POWER_BENCH    = -I$(abspath $(CHECKS_TB)) $(abspath $(CHECKS_TB)/ecr_ref_pkg.sv $(CHECKS_TB)/ecr_tb.sv models/fakeram7_2048x39.sv)
CHECKS_POWER_SOURCES  = -I$(CHECKS_TB) rtl/ecr_pkg.sv $(CHECKS_TB)/ecr_ref_pkg.sv $(CHECKS_TB)/ecr_tb.sv \
    $(CHECKS_LEVELS)/ecr_top/netlist.v $(CHECKS_LEVELS)/ecr_canceller/netlist.v \
    models/fakeram7_2048x39.sv $(CHECKS_CELL_MODELS) scripts/power_window.cpp
CHECKS_POWER_COPIES   = $(foreach copy,0 1 2 3,TOP/ecr_tb/dut/u_canceller_$(copy))

# $(1) level, $(2) activity scopes, $(3) activity folder, $(4) run folder
checks_power_level = $(call checks_layout,scripts/power_level.tcl,$(4)/$(1).log,\
    POWER_LEVEL_DIR=$(CHECKS_LEVELS)/$(1) POWER_ACTIVITY=$(3) POWER_SCOPES="$(2)" POWER_OUT=$(4)/$(1).tsv)

check-power: checks-cells checks-export-canceller checks-export-top
	rm -rf $(CHECKS_POWER)
	mkdir -p $(CHECKS_POWER)
	$(call checks_simulate,$(CHECKS_POWER),ecr_tb,$(abspath $(CHECKS_RTL)) $(CHECKS_POWER_BENCH) $(CHECKS_POWER_RUN),rtl.log)
	tclsh scripts/power_ratio.tcl windows $(CHECKS_POWER)/windows.f $(CHECKS_POWER)/rtl.log
	$(call checks_compile,$(CHECKS_POWER)/model,ecr_tb,$(CHECKS_POWER_SOURCES),ecr_power)
	cd $(CHECKS_POWER) && ./model/ecr_power $(CHECKS_POWER_RUN) $$(cat windows.f) > netlist.log 2>&1; \
	    status=$$?; tail -12 netlist.log; exit $$status
	tclsh scripts/power_ratio.tcl windows $(CHECKS_POWER)/windows.f $(CHECKS_POWER)/rtl.log $(CHECKS_POWER)/netlist.log
	($(call checks_power_level,ecr_top,TOP/ecr_tb/dut,$(CHECKS_POWER),$(CHECKS_POWER)))
	($(call checks_power_level,ecr_canceller,$(CHECKS_POWER_COPIES),$(CHECKS_POWER),$(CHECKS_POWER)))
	tclsh scripts/power_ratio.tcl judge $(CHECKS_POWER)/ecr_top.tsv $(CHECKS_POWER)/ecr_canceller.tsv \
	    | tee $(CHECKS_POWER)/ratio.log; exit $${PIPESTATUS[0]}

# Levels whose idle power is 40% of full load, a workload run that failed, and
# a level without activity files must all be refused.
CHECKS_POWER_BAD = $(CHECKS_DIR)/power_bad

check-power-fails: checks-export-top
	rm -rf $(CHECKS_POWER_BAD)
	mkdir -p $(CHECKS_POWER_BAD)/empty
	! tclsh scripts/power_ratio.tcl judge tests/cases/checks_power_busy_idle/ecr_top.tsv \
	    tests/cases/checks_power_busy_idle/ecr_canceller.tsv > $(CHECKS_POWER_BAD)/ratio.log
	grep -q "^POWER FAIL: idle power is 40.0% of full load" $(CHECKS_POWER_BAD)/ratio.log
	! tclsh scripts/power_ratio.tcl windows $(CHECKS_POWER_BAD)/windows.f \
	    tests/cases/checks_power_busy_idle/workload.log > $(CHECKS_POWER_BAD)/windows.log
	grep -q "^POWER FAIL: the workload run did not pass" $(CHECKS_POWER_BAD)/windows.log
	! ($(call checks_power_level,ecr_top,TOP/ecr_tb/dut,$(CHECKS_POWER_BAD)/empty,$(CHECKS_POWER_BAD)))
	grep -q "^POWER FAIL: no .*idle.saif" $(CHECKS_POWER_BAD)/ecr_top.log
	@echo "check-power-fails: the busy idle window, the failed run and the missing activity were refused, as expected"

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------

# Each level's LEF and Liberty views in one session, then each of its SDC files
# on its final netlist in a session of its own. VIEWS_DIR is only read.
VIEWS_DIR             ?= $(ECR_BUILD)/views
CHECKS_VIEWS           = $(CHECKS_DIR)/views
CHECKS_VIEWS_LEVELS   ?= ecr_top ecr_canceller
CHECKS_VIEWS_MODES    := func shift
CHECKS_VIEWS_CORNERS  := slow typical fast

# Outline from the flow setting, strap layer of the supply pins, planned edge
# of the signal pins by name, and the partitions that a level holds
checks_views_die = $(shell sed -n 's/^export DIE_AREA *= *//p' flow/$(1)/config.mk)

CHECKS_VIEWS_STRAP_ecr_top        := M9
CHECKS_VIEWS_STRAP_ecr_canceller  := M6
CHECKS_VIEWS_SIDES_ecr_top        := dsin_* west usin_* west csr_* west ds_* west us_* west reg_* west \
                                     bf_* east rp_* east core_* south scan_* south
CHECKS_VIEWS_SIDES_ecr_canceller  := * south
CHECKS_VIEWS_MACROS_ecr_top       := ecr_canceller
CHECKS_VIEWS_MACROS_ecr_canceller :=

# $(1) level, $(2) views folder, $(3) log
checks_views_lef = $(call checks_layout,scripts/check_views_lef.tcl,$(3),\
    VIEWS_LEVEL=$(1) VIEWS_DIR=$(2) VIEWS_DIE="$(call checks_views_die,$(1))" \
    VIEWS_STRAP=$(CHECKS_VIEWS_STRAP_$(1)) VIEWS_SIDES="$(CHECKS_VIEWS_SIDES_$(1))")

# $(1) level, $(2) mode, $(3) corner, $(4) views folder, $(5) log
checks_views_sdc = $(call checks_layout,scripts/check_views_sdc.tcl,$(5),\
    VIEWS_LEVEL=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_DIR=$(4) \
    VIEWS_MACROS="$(CHECKS_VIEWS_MACROS_$(1))" VIEWS_ALLOWED="$(CHECKS_VIEWS_ALLOWED)")

# A session passes only with its verdict line, so that a crash or a script
# that stops early fails.
# $(1) level, $(2) views folder, $(3) log folder
checks_views_level = \
    ($(call checks_views_lef,$(1),$(2),$(3)/$(1)_lef.log)) && grep -q "^VIEWS PASS" $(3)/$(1)_lef.log \
        || failed="$$failed $(1).lef"; \
    for mode in $(CHECKS_VIEWS_MODES); do \
        for corner in $(CHECKS_VIEWS_CORNERS); do \
            log=$(3)/$(1)_$${mode}_$${corner}.log; \
            ($(call checks_views_sdc,$(1),$$mode,$$corner,$(2),$$log)) && grep -q "^VIEWS PASS" $$log \
                || failed="$$failed $(1)_$${mode}_$${corner}.sdc"; \
        done; \
    done;

check-views:
	rm -rf $(CHECKS_VIEWS)
	mkdir -p $(CHECKS_VIEWS)
	@failed=""; \
	$(foreach level,$(CHECKS_VIEWS_LEVELS),$(call checks_views_level,$(level),$(VIEWS_DIR),$(CHECKS_VIEWS))) \
	if [ -n "$$failed" ]; then echo "check-views: VIEWS FAIL in$$failed"; exit 1; fi; \
	echo "check-views: VIEWS PASS, $(CHECKS_VIEWS_LEVELS) in $(VIEWS_DIR)"

# The partition's LEF with cfg_ack renamed and its VSS pin removed, and its
# functional slow-corner SDC with smp_valid misspelt, the delays of pass_done
# removed and a source command added, must each be refused.
CHECKS_VIEWS_BAD       = $(CHECKS_DIR)/views_bad
CHECKS_VIEWS_BAD_CASES = tests/cases/checks_views_bad

check-views-fails:
	rm -rf $(CHECKS_VIEWS_BAD)
	mkdir -p $(CHECKS_VIEWS_BAD)/views
	cp $(addprefix $(VIEWS_DIR)/ecr_canceller,.v _slow.lib _typical.lib _fast.lib) $(CHECKS_VIEWS_BAD)/views/
	sed -f $(CHECKS_VIEWS_BAD_CASES)/ecr_canceller.lef.sed $(VIEWS_DIR)/ecr_canceller.lef \
	    > $(CHECKS_VIEWS_BAD)/views/ecr_canceller.lef
	! cmp -s $(VIEWS_DIR)/ecr_canceller.lef $(CHECKS_VIEWS_BAD)/views/ecr_canceller.lef
	sed -f $(CHECKS_VIEWS_BAD_CASES)/ecr_canceller_func.sdc.sed $(VIEWS_DIR)/ecr_canceller_func_slow.sdc \
	    > $(CHECKS_VIEWS_BAD)/views/ecr_canceller_func_slow.sdc
	! cmp -s $(VIEWS_DIR)/ecr_canceller_func_slow.sdc $(CHECKS_VIEWS_BAD)/views/ecr_canceller_func_slow.sdc
	! ($(call checks_views_lef,ecr_canceller,$(CHECKS_VIEWS_BAD)/views,$(CHECKS_VIEWS_BAD)/lef.log))
	grep -q "^FAIL  ecr_canceller: LEF pin cfg_akk is not in ecr_canceller_slow.lib" $(CHECKS_VIEWS_BAD)/lef.log
	grep -q "^FAIL  ecr_canceller: pin cfg_ack of ecr_canceller_fast.lib is not in the LEF" $(CHECKS_VIEWS_BAD)/lef.log
	grep -q "^FAIL  ecr_canceller: no supply pin VSS" $(CHECKS_VIEWS_BAD)/lef.log
	grep -q "^VIEWS FAIL ecr_canceller LEF and Liberty: 4 of 10 items failed" $(CHECKS_VIEWS_BAD)/lef.log
	! ($(call checks_views_sdc,ecr_canceller,func,slow,$(CHECKS_VIEWS_BAD)/views,$(CHECKS_VIEWS_BAD)/sdc.log))
	grep -q "^FAIL  ecr_canceller_func_slow.sdc: line [0-9]* sources a file" $(CHECKS_VIEWS_BAD)/sdc.log
	grep -q "^FAIL  ecr_canceller_func_slow.sdc: sourced constraints/ecr_canceller_common.sdc" $(CHECKS_VIEWS_BAD)/sdc.log
	grep -q "^FAIL  ecr_canceller_func_slow.sdc: get_ports smp_vaild matches nothing" $(CHECKS_VIEWS_BAD)/sdc.log
	grep -q "^FAIL  ecr_canceller_func_slow.sdc: warning: .*smp_vaild" $(CHECKS_VIEWS_BAD)/sdc.log
	grep -q "^FAIL  ecr_canceller_func_slow.sdc: unconstrained endpoint pass_done$$" $(CHECKS_VIEWS_BAD)/sdc.log
	grep -q "^VIEWS FAIL ecr_canceller_func_slow.sdc" $(CHECKS_VIEWS_BAD)/sdc.log
	@echo "check-views-fails: the renamed pin, the missing VSS pin, the misspelt port, the output without delays and the source command were refused, as expected"

# ----------------------------------------------------------------------------
# Area use of the top's die
# ----------------------------------------------------------------------------

# A report beside the checks, with no limit of its own
area-use:
	mkdir -p $(CHECKS_DIR)
	$(call checks_layout,scripts/area_use.tcl,$(CHECKS_DIR)/area_use.log,\
	    AREA_DB=$(CHECKS_TOP_RESULTS)/6_final.odb)
