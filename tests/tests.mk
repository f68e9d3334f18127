# testbench, model and landing checks; included by the Makefile

SIGNOFF_CONFIG := signoff/rbw_filter.toml
BENCH_RUNS := workload idle quarter regs resets sweeps arm kernel stall fullscale queue clips
# runs beside the locked twelve, with cases of their own for each set
BENCH_EXTRA_RUNS := lossflush

.PHONY: lock bench bench-125 check-clear-lead-bad check-lossflush-fault signoff-function-117 model-float model-cases model-rtl \
	signoff-function signoff-early ci

# the locked limits, testbench and cases
lock:
	signoff lock

# every bench run in the simulator, beside the sign-off's own runs
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := tb/rbw_filter_tb.sv $(RTL) $(CELL_MODELS) $(SRAM_MODELS)

# the two case sets: 117.5 MHz (locked) and 125 MHz, each with its clk period and input rate
CASES_117 := tests/cases
CASES_125 := tests/cases/125mhz
EXTRA_117 := tests/extra
EXTRA_125 := tests/extra/125mhz
PERIOD_117 := 8.51
PERIOD_125 := 8.0
GRADE_125 := --clk-ns 8.0 --cfg-ns 25 --rate 8.0

# A run passes on its last line and the simulator's exit status, which a failed assertion sets.
BENCH_DIR ?= $(BUILD)/bench
BENCH_CASES ?= $(CASES_117)
BENCH_EXTRA_CASES ?= $(EXTRA_117)
BENCH_PERIOD ?= $(PERIOD_117)
BENCH_PLUSARGS ?=

bench:
	@mkdir -p $(BENCH_DIR)
	@failed=""; \
	for entry in $(BENCH_RUNS:%=%:$(BENCH_CASES)) $(BENCH_EXTRA_RUNS:%=%:$(BENCH_EXTRA_CASES)); do \
	    run=$${entry%%:*}; cases=$${entry#*:}; \
	    $(call simulate,rbw_filter_tb,$(BENCH_FILES),+test=$$run +cases=$$cases +period_ns=$(BENCH_PERIOD) $(BENCH_PLUSARGS)) > $(BENCH_DIR)/$$run.log 2>&1; \
	    status=$$?; last=$$(tail -1 $(BENCH_DIR)/$$run.log); echo "$$run: $$last, exit $$status"; \
	    [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] || { echo "bench failed:$$failed"; exit 1; }

# A copy of the bench whose clear trials take their slot only 100 cycles ahead, as in release 1.3. At
# 8.000 ns its first trial must stop with the reason before it drives a sample.
OLD_LEAD_BENCH := $(BUILD)/old-lead/rbw_filter_tb.sv
OLD_LEAD_LOG := $(BUILD)/old-lead/clips.log

$(OLD_LEAD_BENCH): tb/rbw_filter_tb.sv
	@mkdir -p $(dir $@)
	sed 's/next_slot(reference_ps, CLEAR_LEAD + SLOT_MARGIN)/next_slot(reference_ps, SLOT_MARGIN)/' $< > $@
	@if cmp -s $< $@; then echo "clear lead: no slot lead to replace in $<"; rm -f $@; exit 1; fi

check-clear-lead-bad: $(OLD_LEAD_BENCH)
	@$(call simulate,rbw_filter_tb,$(OLD_LEAD_BENCH) $(filter-out tb/rbw_filter_tb.sv,$(BENCH_FILES)),+test=clips +cases=$(CASES_125) +period_ns=$(PERIOD_125)) \
		> $(OLD_LEAD_LOG) 2>&1; tail -1 $(OLD_LEAD_LOG)
	@tail -1 $(OLD_LEAD_LOG) | grep -q '^BENCH FAIL clear trial -2: first beat due at edge' \
		|| { echo "clear lead: the trial with a 100-cycle lead did not stop at once, see $(OLD_LEAD_LOG)"; exit 1; }
	@if grep -q '^clear trial' $(OLD_LEAD_LOG); then echo "clear lead: a trial ran before the stop"; exit 1; fi
	@echo "clear lead: the trial with a 100-cycle lead stopped before driving, see $(OLD_LEAD_LOG)"

# A flush that meets a lost block must clear the loss, or the block after it is lost too. With that one
# line of the block writer removed, the lossflush run of each set must fail on an output beat.
FAULT_LOSSFLUSH_DIR := $(BUILD)/fault-lossflush
FAULT_LOSSFLUSH_LINE := next_lost = 1'b0;
FAULT_LOSSFLUSH_NEW := ;

check-lossflush-fault: rtl/block_writer.sv
	@rm -rf $(FAULT_LOSSFLUSH_DIR); mkdir -p $(FAULT_LOSSFLUSH_DIR)
	@python3 scripts/fault_line.py --file rtl/block_writer.sv --line 161 --old "$(FAULT_LOSSFLUSH_LINE)" --new "$(FAULT_LOSSFLUSH_NEW)" \
		--out $(FAULT_LOSSFLUSH_DIR)/block_writer.sv
	@failed=""; \
	for set in 117:$(EXTRA_117):$(PERIOD_117) 125:$(EXTRA_125):$(PERIOD_125); do \
	    name=$${set%%:*}; rest=$${set#*:}; cases=$${rest%%:*}; period=$${rest#*:}; \
	    log=$(FAULT_LOSSFLUSH_DIR)/lossflush-$$name.log; \
	    $(call simulate,rbw_filter_tb,tb/rbw_filter_tb.sv $(FAULT_LOSSFLUSH_DIR)/block_writer.sv \
	        $(filter-out rtl/block_writer.sv,$(RTL)) $(CELL_MODELS) $(SRAM_MODELS),+test=lossflush +cases=$$cases \
	        +period_ns=$$period) > $$log 2>&1; \
	    last=$$(tail -1 $$log); echo "lossflush $$name with the fault: $$last"; \
	    case "$$last" in "BENCH FAIL output beat "*) ;; *) failed="$$failed $$name";; esac; \
	done; \
	[ -z "$$failed" ] || { echo "lossflush: the fault was not caught by an output beat in set(s)$$failed"; exit 1; }; \
	echo "lossflush: the fault fails on an output beat in both sets, see $(FAULT_LOSSFLUSH_DIR)"

# bench, coverage and mutants of the 125 MHz set at 8.000 ns as sign-off judges them
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# the fixed-point model against a floating-point convolution
model-float:
	python3 model/check_float.py

# bench runs of the 125 MHz set at 8.000 ns
bench-125:
	@$(MAKE) --no-print-directory bench BENCH_CASES=$(CASES_125) BENCH_EXTRA_CASES=$(EXTRA_125) BENCH_PERIOD=$(PERIOD_125) \
		BENCH_DIR=$(BUILD)/bench-125

# bench, coverage, mutants and gate runs of the 117.5 MHz set as sign-off judges them at 8.51 ns, from a
# design description and configuration written for it; GRADE_WITHOUT leaves runs out, for figures only
GRADE_WITHOUT ?=
GRADE_DIR = $(BUILD)/grade117$(if $(GRADE_WITHOUT),-without-$(subst $(comma),-,$(GRADE_WITHOUT)))

signoff-function-117:
	python3 scripts/grade_config.py --period $(PERIOD_117) --cases $(CASES_117) --extra-cases $(EXTRA_117) --out $(GRADE_DIR) \
		$(if $(GRADE_WITHOUT),--without $(GRADE_WITHOUT))
	signoff run $(GRADE_DIR)/$(TOP).toml -j 4 --only lock,design,bench,coverage,mutants,gatesim --out $(GRADE_DIR)/signoff

# the committed vectors of both sets and of the runs beside them are what the generator writes; the first
# line names the output folder
EXTRA_RUN_LIST := $(shell echo $(BENCH_EXTRA_RUNS) | tr " " ",")

model-cases:
	rm -rf $(BUILD)/cases $(BUILD)/extra
	python3 model/gen_cases.py --out $(BUILD)/cases > $(BUILD)/cases.log 2>&1 & \
	python3 model/gen_cases.py $(GRADE_125) --out $(BUILD)/cases/125mhz > $(BUILD)/cases-125.log 2>&1; \
	status=$$?; wait $$! || status=1; head -1 $(BUILD)/cases.log $(BUILD)/cases-125.log; [ $$status -eq 0 ] \
		|| { tail -5 $(BUILD)/cases.log $(BUILD)/cases-125.log; exit 1; }
	python3 model/gen_cases.py --runs $(EXTRA_RUN_LIST) --out $(BUILD)/extra > $(BUILD)/extra.log 2>&1 & \
	python3 model/gen_cases.py $(GRADE_125) --runs $(EXTRA_RUN_LIST) --out $(BUILD)/extra/125mhz > $(BUILD)/extra-125.log 2>&1; \
	status=$$?; wait $$! || status=1; head -1 $(BUILD)/extra.log $(BUILD)/extra-125.log; [ $$status -eq 0 ] \
		|| { tail -5 $(BUILD)/extra.log $(BUILD)/extra-125.log; exit 1; }
	diff -r -q -I '^\(#\|//\) generated by' tests/cases $(BUILD)/cases
	diff -r -q -I '^\(#\|//\) generated by' $(EXTRA_117) $(BUILD)/extra

# the model against the RTL at COEF_WIDTH 14, 16 and 18
model-rtl:
	python3 model/compare_rtl.py --jobs 4

# constraints and taps of the placed design
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/8_detail_place.def --out $(BUILD)/signoff/early

# Every step runs even after a failure, so the log shows them all; the last line counts them.
CI_STEPS := lock check-doc-refs check-doc-refs-bad signoff-function bench bench-125 check-lossflush-fault traces check-clear-lead-bad check-traces-miss-bad model-float model-cases model-rtl place check-place check-pins check-pins-bad equivalence signoff-early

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
