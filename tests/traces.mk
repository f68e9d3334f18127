# port traces of the bench runs against release 1.2's

TRACE_RUNS := workload idle quarter regs resets sweeps arm kernel stall fullscale queue clips
TRACE_DIR := $(BUILD)/traces
TRACE_REFERENCE := tests/traces
TRACE_JOBS ?= 4
TRACE_RTL ?= $(RTL)
TRACE_CASES ?= tests/cases
TRACE_NETLIST ?= $(LAYOUT_DIR)/final.v
TRACE_RECORDER := scripts/port_trace.sv
TRACE_SIMULATE = $(call simulate,{top},{files},{arguments})
TRACE_COMPARE = python3 scripts/compare_traces.py --runs $(TRACE_RUNS) --jobs $(TRACE_JOBS)

.PHONY: traces traces-gates traces-reference

# A summary is printed once every run has ended, and the target fails unless every run passed its
# bench and matched the reference.
define trace_summary
status=$$?; cat $(1); exit $$status
endef

traces: $(TRACE_RTL) $(TRACE_RECORDER)
	@mkdir -p $(TRACE_DIR)
	@echo "port traces of the RTL: $(TRACE_DIR)/rtl.txt"
	@SIMULATE='$(TRACE_SIMULATE)' $(TRACE_COMPARE) --work $(TRACE_DIR)/rtl --cases $(TRACE_CASES) \
		--files tb/rbw_filter_tb.sv $(TRACE_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(TRACE_RECORDER) \
		--reference $(TRACE_REFERENCE) > $(TRACE_DIR)/rtl.txt 2>&1; $(call trace_summary,$(TRACE_DIR)/rtl.txt)

traces-gates: $(TRACE_NETLIST) $(TRACE_RECORDER)
	@mkdir -p $(TRACE_DIR)
	@echo "port traces of $(TRACE_NETLIST): $(TRACE_DIR)/gates.txt"
	@SIMULATE='$(SIMULATE_GATES_TEMPLATE)' $(TRACE_COMPARE) --work $(TRACE_DIR)/gates --cases $(TRACE_CASES) \
		--files $(TRACE_NETLIST) $(GATE_MODELS) tb/rbw_filter_tb.sv $(TRACE_RECORDER) --netlist \
		--reference $(TRACE_REFERENCE) > $(TRACE_DIR)/gates.txt 2>&1; $(call trace_summary,$(TRACE_DIR)/gates.txt)

# The references come from release 1.2's patched sources, which this checkout does not hold:
# TRACE_RELEASE_SOURCES names their folder, with rtl/, tb/ and tests/cases/ as its release build wrote them.
TRACE_RELEASE := release 1.2 (commit 7ce5c7c)
TRACE_RELEASE_SOURCES ?=
TRACE_RELEASE_BENCH = $(TRACE_RELEASE_SOURCES)/tb/rbw_filter_tb.sv
TRACE_RELEASE_RTL = $(sort $(wildcard $(TRACE_RELEASE_SOURCES)/rtl/*.sv))
TRACE_RELEASE_MODELS = $(sort $(wildcard $(TRACE_RELEASE_SOURCES)/tb/models/*.sv))
TRACE_RELEASE_CASES = $(sort $(wildcard $(TRACE_RELEASE_SOURCES)/tests/cases/*))

traces-reference: $(TRACE_RECORDER)
	@test -n "$(TRACE_RELEASE_SOURCES)" \
		|| { echo "traces-reference: give TRACE_RELEASE_SOURCES, the folder of the patched sources of $(TRACE_RELEASE)"; exit 1; }
	@test -n "$(TRACE_RELEASE_RTL)" -a -f "$(TRACE_RELEASE_BENCH)" -a -n "$(TRACE_RELEASE_CASES)" \
		|| { echo "traces-reference: no rtl/, tb/ or tests/cases/ in $(TRACE_RELEASE_SOURCES)"; exit 1; }
	@mkdir -p $(TRACE_DIR)
	@echo "port traces of $(TRACE_RELEASE): $(TRACE_DIR)/reference.txt"
	@SIMULATE='$(TRACE_SIMULATE)' $(TRACE_COMPARE) --work $(TRACE_DIR)/reference \
		--cases $(TRACE_RELEASE_SOURCES)/tests/cases \
		--files $(TRACE_RELEASE_BENCH) $(TRACE_RELEASE_RTL) $(TRACE_RELEASE_MODELS) $(SRAM_MODELS) $(TRACE_RECORDER) \
		--write $(TRACE_REFERENCE) --release "$(TRACE_RELEASE)" \
		--sources $(TRACE_RELEASE_RTL) $(TRACE_RELEASE_BENCH) $(TRACE_RELEASE_MODELS) $(TRACE_RELEASE_CASES) \
		> $(TRACE_DIR)/reference.txt 2>&1; $(call trace_summary,$(TRACE_DIR)/reference.txt)
