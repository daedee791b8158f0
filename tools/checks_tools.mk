# ============================================================================
# checks_tools.mk : simulator and layout tool commands of own checks
# ============================================================================

CHECKS_THREADS ?= 4
CHECKS_LAYOUT  ?= $(or $(LAYPNR),/usr/local/bin/laypnr)

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# The kit's cell models are libraries, so that none of them becomes a top.
# $(1) run folder, $(2) top module, $(3) sources and arguments, $(4) log name
checks_simulate = (cd $(1) && poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
    --timescale 1ns/1ps -nospecify $(foreach model,$(CHECKS_CELL_MODELS),-v $(abspath $(model))) \
    $(3) --top $(2) > $(4) 2>&1); status=$$?; grep -v ': warning: ' $(1)/$(4); exit $$status

# ----------------------------------------------------------------------------
# Layout tool sessions
# ----------------------------------------------------------------------------

# OpenROAD's commands on the router's own databases.
# $(1) script, $(2) log file, $(3) environment settings
checks_layout = $(3) $(CHECKS_LAYOUT) -threads $(CHECKS_THREADS) -no_init -exit -log $(2) $(1) > /dev/null 2>&1; \
    status=$$?; grep -v -E '^(\[INFO|\[WARNING|read |wrote |generated-by|  )' $(2); exit $$status

# ----------------------------------------------------------------------------
# Compiled two-state simulation with activity files
# ----------------------------------------------------------------------------

# The harness among the sources opens and closes the activity file.
# $(1) build folder, $(2) top module, $(3) sources and options, $(4) program
checks_compile = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore -j $(CHECKS_THREADS) \
    -Wno-fatal --top-module $(2) -Mdir $(1) $(3) -o $(4) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------

# laypnr warns (STA-3793) that the constant scan_en of the top's modes reaches
# the partitions' scan_en pins, which their timing models cannot follow. The
# models then keep the arcs of both scan_en values, which is the pessimistic
# side, and the sign-off times the top through the same models.
CHECKS_VIEWS_ALLOWED := STA-3793
