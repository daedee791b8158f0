# ============================================================================
# ci.mk : the checks run on every landing
# ============================================================================

CI_OUT := build/ci

# Each step runs even when an earlier one fails, and the summary counts them.
CI_STEPS := ci-top-function ci-canceller-function ci-respin-function ci-release-bound ci-flow

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "$$step: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "$$step: FAIL"; tail -40 $(CI_OUT)/$$step.log; \
	    fi; \
	    grep -h "SIGNOFF \|^  [a-z]* *\(PASS\|FAIL\|OPEN\)" $(CI_OUT)/$$step.log | head -40 || true; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Function checks of the top, mutants and coverage included
ci-top-function:
	signoff run signoff/ecr_top.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/ecr_top

# Release 1.5's patches applied to a copy, and the patched bench with
# coverage of the patched RTL
ci-respin-function:
	$(MAKE) --no-print-directory respin-sources
	signoff run respin/signoff.toml --only lock,design,bench,coverage --out $(CI_OUT)/ecr_top_1_5

# The release and cancel bound monitor on the RTL, its failing cases, and
# the assertion guards' arming and failing cases
ci-release-bound:
	$(MAKE) --no-print-directory check-release-bound check-release-bound-fails check-cancel-bound-fails \
	    check-guard-fails check-guard-arming check-guard-arming-fails

# The partition is tested where it stands, by the top's bench
ci-canceller-function:
	signoff run signoff/ecr_canceller.toml --only lock,design,bench,mutants --out $(CI_OUT)/ecr_canceller
