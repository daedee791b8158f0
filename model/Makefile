# ============================================================================
# Makefile : protocol models, checked outside CI
# ============================================================================

BUILD   ?= ../build/model/run
THREADS ?= 4
LIMIT_S ?= 300
MODELS  := ecr_messages ecr_write_pipe

.PHONY: model $(MODELS)

model: $(MODELS)

# A model that does not finish inside LIMIT_S fails, as does any violated
# invariant or deadlock.
$(MODELS):
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(LIMIT_S) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	tail -4 $(BUILD)/$@.log; \
	if [ $$status -eq 124 ]; then echo "$@: not finished in $(LIMIT_S) s"; fi; \
	exit $$status
