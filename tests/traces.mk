# port traces of the bench runs against the references of release 1.3's function, for both case sets

TRACE_RUNS := workload idle quarter regs resets sweeps arm kernel stall fullscale queue clips
TRACE_DIR := $(BUILD)/traces
TRACE_JOBS ?= 4
TRACE_RTL ?= $(RTL)
TRACE_NETLIST ?= $(LAYOUT_DIR)/final.v
TRACE_RECORDER := scripts/port_trace.sv
TRACE_SIMULATE = $(call simulate,{top},{files},{arguments})
TRACE_COMPARE = python3 scripts/compare_traces.py --runs $(TRACE_RUNS) --jobs $(TRACE_JOBS)

# case folder, clk period and reference of each set
TRACE_SETS := 117 125
TRACE_CASES_117 := $(CASES_117)
TRACE_CASES_125 := $(CASES_125)
TRACE_PERIOD_117 := $(PERIOD_117)
TRACE_PERIOD_125 := $(PERIOD_125)
TRACE_REFERENCE_117 := tests/traces/117
TRACE_REFERENCE_125 := tests/traces/125

# runs that fail their bench and are listed as misses, as RUN=TEXT with TEXT from the failure line
TRACE_MISSES_117 :=
TRACE_MISSES_125 :=

# The references are release 1.3's RTL with VERSION set to 0x00000104, its one change in this release's
# first part, so they are written from this checkout and 1.4's traces must equal them, VERSION included.
TRACE_RELEASE := release 1.3's function (the RTL of commit 8d1b2cc with VERSION 0x00000104)

.PHONY: traces traces-gates traces-reference check-traces-miss-bad $(TRACE_SETS:%=traces-%) $(TRACE_SETS:%=traces-gates-%)

# REFERENCE_RUNS writes fewer references again; the other runs keep theirs
REFERENCE_RUNS ?= $(TRACE_RUNS)

# A summary is printed once every run has ended, and the target fails unless every run passed its
# bench or is a listed miss, and matched the reference.
define trace_summary
status=$$?; cat $(1); exit $$status
endef

traces: $(TRACE_SETS:%=traces-%)
traces-gates: $(TRACE_SETS:%=traces-gates-%)

define trace_set
traces-$(1): $(TRACE_RTL) $(TRACE_RECORDER)
	@mkdir -p $(TRACE_DIR)
	@echo "port traces of the RTL, $(TRACE_CASES_$(1)) at $(TRACE_PERIOD_$(1)) ns: $(TRACE_DIR)/rtl-$(1).txt"
	@SIMULATE='$(TRACE_SIMULATE)' $(TRACE_COMPARE) --work $(TRACE_DIR)/rtl-$(1) --cases $(TRACE_CASES_$(1)) \
		--period-ns $(TRACE_PERIOD_$(1)) $(TRACE_MISSES_$(1)) \
		--files tb/rbw_filter_tb.sv $(TRACE_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(TRACE_RECORDER) \
		--reference $(TRACE_REFERENCE_$(1)) > $(TRACE_DIR)/rtl-$(1).txt 2>&1; $$(call trace_summary,$(TRACE_DIR)/rtl-$(1).txt)

traces-gates-$(1): $(TRACE_NETLIST) $(TRACE_RECORDER)
	@mkdir -p $(TRACE_DIR)
	@echo "port traces of $(TRACE_NETLIST), $(TRACE_CASES_$(1)) at $(TRACE_PERIOD_$(1)) ns: $(TRACE_DIR)/gates-$(1).txt"
	@SIMULATE='$(SIMULATE_GATES_TEMPLATE)' $(TRACE_COMPARE) --work $(TRACE_DIR)/gates-$(1) --cases $(TRACE_CASES_$(1)) \
		--period-ns $(TRACE_PERIOD_$(1)) $(TRACE_MISSES_$(1)) \
		--files $(TRACE_NETLIST) $(GATE_MODELS) tb/rbw_filter_tb.sv $(TRACE_RECORDER) --netlist \
		--reference $(TRACE_REFERENCE_$(1)) > $(TRACE_DIR)/gates-$(1).txt 2>&1; $$(call trace_summary,$(TRACE_DIR)/gates-$(1).txt)

traces-reference-$(1): $(TRACE_RTL) $(TRACE_RECORDER)
	@mkdir -p $(TRACE_DIR)
	@echo "reference port traces, $(TRACE_CASES_$(1)) at $(TRACE_PERIOD_$(1)) ns: $(TRACE_DIR)/reference-$(1).txt"
	@SIMULATE='$(TRACE_SIMULATE)' python3 scripts/compare_traces.py --runs $(REFERENCE_RUNS) --all-runs $(TRACE_RUNS) \
		--jobs $(TRACE_JOBS) --work $(TRACE_DIR)/reference-$(1) --cases $(TRACE_CASES_$(1)) \
		--period-ns $(TRACE_PERIOD_$(1)) $(TRACE_MISSES_$(1)) \
		--files tb/rbw_filter_tb.sv $(TRACE_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(TRACE_RECORDER) \
		--write $(TRACE_REFERENCE_$(1)) --release "$(TRACE_RELEASE), $(TRACE_CASES_$(1)) at $(TRACE_PERIOD_$(1)) ns" \
		--sources $(TRACE_RTL) tb/rbw_filter_tb.sv $(CELL_MODELS) $(wildcard $(TRACE_CASES_$(1))/*.vec $(TRACE_CASES_$(1))/*.hex) \
		> $(TRACE_DIR)/reference-$(1).txt 2>&1; $$(call trace_summary,$(TRACE_DIR)/reference-$(1).txt)
endef
$(foreach set,$(TRACE_SETS),$(eval $(call trace_set,$(set))))

traces-reference: $(TRACE_SETS:%=traces-reference-%)

# A listed miss must match its failure: clips of the bench copy with release 1.3's slot lead, which stops
# at 8.000 ns, is listed with another failure text and must be rejected.
check-traces-miss-bad: $(OLD_LEAD_BENCH) $(TRACE_RTL) $(TRACE_RECORDER)
	@mkdir -p $(TRACE_DIR)
	@SIMULATE='$(TRACE_SIMULATE)' python3 scripts/compare_traces.py --runs clips --jobs 1 --work $(TRACE_DIR)/miss-bad \
		--cases $(TRACE_CASES_125) --period-ns $(TRACE_PERIOD_125) --listed-miss 'clips=output beat' \
		--files $(OLD_LEAD_BENCH) $(TRACE_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(TRACE_RECORDER) \
		--reference $(TRACE_REFERENCE_125) > $(TRACE_DIR)/miss-bad.txt 2>&1; status=$$?; \
	tail -1 $(TRACE_DIR)/miss-bad.txt; \
	[ $$status -ne 0 ] && grep -q '^traces: FAIL in 1 of 1 runs: clips' $(TRACE_DIR)/miss-bad.txt \
		&& grep -q 'first beat due at edge' $(TRACE_DIR)/miss-bad.txt \
		|| { echo "traces: a failure other than the listed one was not rejected"; exit 1; }; \
	echo "traces: rejected the stopped clips run at 8.000 ns listed with another failure, see $(TRACE_DIR)/miss-bad.txt"
