# testbench, model and landing checks; included by the Makefile

SIGNOFF_CONFIG := signoff/rbw_filter.toml
BENCH_RUNS := workload idle quarter regs resets sweeps arm kernel stall fullscale queue

.PHONY: bench model-float model-cases model-rtl signoff-function signoff-early ci

# bench, coverage and mutants as sign-off judges them
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the fixed-point model against a floating-point convolution
model-float:
	python3 model/check_float.py

# the committed vectors are what the generator writes
model-cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# the model against the RTL at COEF_WIDTH 14, 16 and 18
model-rtl:
	python3 model/compare_rtl.py --jobs 4

# constraints and taps of the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/8_detail_place.def --out $(BUILD)/signoff/early

# Every step runs even after a failure, so the log shows them all; the last line counts them.
CI_STEPS := signoff-function model-float model-cases model-rtl place check-place equivalence signoff-early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
