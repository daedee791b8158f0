# ============================================================================
# Makefile : protocol models, checked outside CI
# ============================================================================

BUILD     ?= ../build/model/run
THREADS   ?= 4
LIMIT_S   ?= 300
MEMORY_KB ?= 8000000

RUMURFLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off
CFLAGS     := -O2 -mcx16

# ----------------------------------------------------------------------------
# Runs: a model and the constants it is run with
# ----------------------------------------------------------------------------

RUNS := messages messages_head_start messages_transfer write_pipe

messages_MODEL            := ecr_messages
messages_SET              :=
messages_head_start_MODEL := ecr_messages
messages_head_start_SET   := HEAD_START=1 OFFSET_MAX=0
messages_transfer_MODEL   := ecr_messages
messages_transfer_SET     := TRANSFER=true CHANNELS=2
write_pipe_MODEL          := ecr_write_pipe
write_pipe_SET            :=

# Each changed rule set back to its first form, with the run that shows why
RULES := messages:PRESENT_FROM_FIRST messages_head_start:PRESENT_FROM_FIRST \
         messages:CANCEL_SETS_BOUND messages:CANCEL_ON_OFFSET \
         messages:CANCEL_ON_STOP messages:OVERRUN_ONE_DIFF \
         messages_transfer:RESEND_AFTER_CORE \
         write_pipe:ACCEPT_SEES_WRITE write_pipe:RELEASE_SEES_WRITE \
         write_pipe:CANCEL_WORD_KEPT write_pipe:CANCEL_SETS_BOUND \
         write_pipe:CANCEL_ON_OFFSET

.PHONY: model counterexamples rumur $(RUNS)

model: $(RUNS)

rumur:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# ----------------------------------------------------------------------------
# Build and check
# ----------------------------------------------------------------------------

# Usage: $(call build,run name,model,NAME=VALUE list)
define build
	mkdir -p $(BUILD)
	cp $(2).m $(BUILD)/$(1).m
	for setting in $(3); do \
	  sed -i -E "s/^(  $${setting%%=*} +: ).*;/\1$${setting#*=};/" $(BUILD)/$(1).m; \
	done
	rumur $(RUMURFLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	cc $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A run fails on any error it reports, and when it does not finish in LIMIT_S
$(RUNS): rumur
	$(call build,$@,$($@_MODEL),$($@_SET))
	( ulimit -v $(MEMORY_KB); timeout $(LIMIT_S) $(BUILD)/$@ ) > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	grep -h -A2 "^State Space Explored" $(BUILD)/$@.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "$@: not finished in $(LIMIT_S) s"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$@.log || { grep -A2 "error trace for" $(BUILD)/$@.log; exit 1; }

# Every first form of a changed rule must still fail, leaving its trace in
# BUILD/<run>-<rule>.log
counterexamples: rumur
	for pair in $(RULES); do \
	  run=$${pair%%:*}; rule=$${pair#*:}; \
	  $(MAKE) --no-print-directory -s trace RUN=$$run RULE=$$rule || exit 1; \
	done

trace:
	$(call build,$(RUN)-$(RULE),$($(RUN)_MODEL),$($(RUN)_SET) $(RULE)=false)
	( ulimit -v $(MEMORY_KB); timeout $(LIMIT_S) $(BUILD)/$(RUN)-$(RULE) ) \
	  > $(BUILD)/$(RUN)-$(RULE).log 2>&1; true
	@if grep -q "error trace for" $(BUILD)/$(RUN)-$(RULE).log; then \
	  echo "$(RUN) $(RULE): $$(grep -A2 'error trace for' $(BUILD)/$(RUN)-$(RULE).log | tail -1 | tr -d '\t')"; \
	else echo "$(RUN) $(RULE): no counterexample"; exit 1; fi
