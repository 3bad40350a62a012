# ------------------------------------------------------------------
# mutants.mk    Proofs of the mutants that no bench run can catch
# ------------------------------------------------------------------
# Each case in tests/cases/mutants/ is a patch of rtl/ with the module whose ports the proof
# compares (tests/mutants/prove.py). Cases named bad_* are changes that an output shows: their
# proof must find the difference, which shows that the proof can fail.

BUILD       ?= build
MUTANTS_DIR ?= $(BUILD)/mutants

MUTANT_CASES = $(sort $(basename $(notdir $(wildcard tests/cases/mutants/*.toml))))

.PHONY: check-mutants

check-mutants:
	@mkdir -p $(MUTANTS_DIR)
	@passed=0; failed=0; \
	for case in $(MUTANT_CASES); do \
	    start=$$(date +%s); \
	    python3 tests/mutants/prove.py tests/cases/mutants/$$case.toml --out $(MUTANTS_DIR)/$$case \
	        > $(MUTANTS_DIR)/$$case.log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ] && grep -q "^PASS prove $$case:" $(MUTANTS_DIR)/$$case.log; then \
	        passed=$$((passed + 1)); printf "PASS  %-36s %5s s  %s\n" $$case $$seconds \
	            "$$(grep '^miter:' $(MUTANTS_DIR)/$$case.log)"; \
	    else \
	        failed=$$((failed + 1)); printf "FAIL  %-36s %5s s  %s\n" $$case $$seconds $(MUTANTS_DIR)/$$case.log; \
	        tail -n 2 $(MUTANTS_DIR)/$$case.log | sed 's/^/      /'; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
