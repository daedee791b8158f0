# ============================================================================
# respin.mk : release 1.5, the top laid out again from patched sources
# ============================================================================

# The head's rtl/ and tb/ stay release 1.3's, whose testbench is locked.
# Release 1.5 applies respin/rtl.patch, ref.patch and tb.patch to a copy in
# its own build folder, and lays out, checks and signs off the top from that
# copy. The partition is release 1.3's.
RESPIN_BUILD   = $(ECR_BUILD)/ecr_top_1_5
RESPIN_SRC     = $(RESPIN_BUILD)/src
RESPIN_PATCHES = $(wildcard $(addprefix respin/,rtl.patch ref.patch tb.patch))
RESPIN_RTL    := $(patsubst rtl/%,$(RESPIN_SRC)/rtl/%,rtl/ecr_pkg.sv $(filter-out rtl/ecr_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Every top target, given these, acts on release 1.5's sources and layout
RESPIN_VARS = TOP_BUILD=$(RESPIN_BUILD) TOP_RTL="$(RESPIN_RTL)" CHECKS_DIR=$(RESPIN_BUILD)/checks \
              CHECKS_RTL="$(RESPIN_RTL)" CHECKS_TB=$(RESPIN_SRC)/tb VIEWS_DIR=$(RESPIN_BUILD)/views \
              VIEWS_WORK=$(RESPIN_BUILD)/views_work

.PHONY: respin-sources respin-synth respin-layout respin-early respin-signoff respin-clock-report \
        respin-checks respin-area-use respin-views

# ----------------------------------------------------------------------------
# Sources and layout
# ----------------------------------------------------------------------------

$(RESPIN_SRC)/design.json: $(RESPIN_PATCHES) $(wildcard rtl/*.sv tb/*) design.json
	$(call patched_sources,$(RESPIN_SRC),$(RESPIN_PATCHES))

respin-sources: $(RESPIN_SRC)/design.json

respin-synth: respin-sources
	$(MAKE) --no-print-directory synth-top $(RESPIN_VARS)

# Floorplan to GDS as for the head's top, with the placed and routed reports
# and the clock report
respin-layout: respin-sources
	$(MAKE) --no-print-directory place-top $(RESPIN_VARS)
	$(MAKE) --no-print-directory route-top $(RESPIN_VARS) FROM=

respin-early: respin-synth
	signoff run respin/signoff.toml $(SIGNOFF_VARS) --early $(RESPIN_BUILD)/synth/netlist.v \
	    --out $(RESPIN_BUILD)/early

# ----------------------------------------------------------------------------
# Sign-off, own checks and views
# ----------------------------------------------------------------------------

respin-signoff: respin-sources
	signoff run respin/signoff.toml -D build=$(ECR_BUILD) -D design=$(RESPIN_SRC)/design.json \
	    -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RESPIN_BUILD)/signoff

respin-clock-report:
	$(MAKE) --no-print-directory top-clock-report $(RESPIN_VARS)

respin-checks: respin-sources
	$(MAKE) --no-print-directory checks $(RESPIN_VARS)

respin-area-use:
	$(MAKE) --no-print-directory area-use $(RESPIN_VARS)

respin-views:
	$(MAKE) --no-print-directory views $(RESPIN_VARS)
