BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
CHECK_LAYOUT_DIR ?= $(LAYOUT_DIR)
PDK_ROOT ?= /opt/pdk
RTL ?= $(sort $(wildcard rtl/*.sv))
CHECK_RTL ?= $(RTL)

CHECKS_DIR := $(BUILD)/checks
PLACED_STAGE := 8_detail_place
FINAL_STAGE := 11_detail_route
CHECKED_STAGES := $(PLACED_STAGE) $(FINAL_STAGE)

# the specification's limits
GATED_SHARE_MIN := 90
IDLE_POWER_MAX := 15
QUARTER_POWER_MAX := 40

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(foreach model,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
	$(KIT_VERILOG)/sg13g2_sram/verilog/$(model).v)
GATE_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_MODELS)

# the frozen outline, macro arrangement and pin plan of release 1.4c (Floorplan, sections Outline,
# Macros and Pins), for check-place and the pin checks
WEST_LEG_UM := 861.60
SOUTH_LEG_UM := 521.64
NOTCH_UM := 991.68 619.92
CORE_MARGINS_UM := 9.6 7.56
UTILIZATION_MIN := 65

# each macro as name:pin edge:rules, a rule being a core edge (west, south, east, north), the notch's
# west core edge (notch), under= or westof= a neighbour at the macro gap or at @gap um, or between= two
# macros
MACRO_PLAN := u_wb0:east:west,north u_wb2:east:west,under=u_wb0 \
	u_wb1:west:notch,north u_wb3:west:notch,under=u_wb1 \
	u_kb:south:north,between=u_wb0+u_wb1 \
	u_pp1:north:south,east u_pp0:north:south,westof=u_pp1 u_ob:north:south,westof=u_pp0@180
MACRO_GAP_UM := 20

PIN_EDGES := 'notch=s_axis_*' 'west=m_axis_*' \
	'south=reg_*,clk,cfg_clk,rst_n,cfg_rst_n,scan_en,test_mode,scan_in*,scan_out*'

PLACE_PLAN = --west-leg-um $(WEST_LEG_UM) --south-leg-um $(SOUTH_LEG_UM) --notch-um $(NOTCH_UM) \
	--margins-um $(CORE_MARGINS_UM) --utilization-min $(UTILIZATION_MIN) \
	--macros $(MACRO_PLAN) --macro-gap-um $(MACRO_GAP_UM) --pin-edges $(PIN_EDGES)

# pin stretches: centre of the first pin and pitch, in release 1.4's order along the edge
SOUTH_PINS_UM := 828.48 1.44
WEST_PINS_UM := 190.26 0.84
PIN_TOLERANCE_UM := 0.005
PIN_REFERENCE := releases/1.4/$(TOP).lef
PIN_PLAN = --reference $(PIN_REFERENCE) --west-leg-um $(WEST_LEG_UM) --south-leg-um $(SOUTH_LEG_UM) --notch-um $(NOTCH_UM) \
	--south-pins-um $(SOUTH_PINS_UM) --west-pins-um $(WEST_PINS_UM) --tolerance-um $(PIN_TOLERANCE_UM)

SCAN_TARGETS := $(CHECKED_STAGES:%=check-scan-%)
RESET_TARGETS := check-reset-rtl $(CHECKED_STAGES:%=check-reset-%)
CHECKS := check-scan check-reset check-gating check-topmetal2 spare-reach spare-budget spare-sites power traces-gates
CHECKS += check-view-timing check-view-timing-nominal check-abstract liberty-delta
CHECKS += check-release-lef check-release-lef-bad check-clock-arrival check-clock-arrival-bad
CHECKS += check-traces-miss-bad

.PHONY: checks spare-reach spare-budget spare-sites check-pins check-pins-bad $(CHECKS) $(SCAN_TARGETS) $(RESET_TARGETS)

# Every check runs, and the target fails at the end if any of them failed.
checks:
	@failed=""; \
	for check in $(CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

# pin plan of the placed layout
PINS_DIR := $(CHECKS_DIR)/pins

check-pins: place
	@$(PYTHON_EXE) scripts/check_pins.py --def $(LAYOUT_DIR)/$(PLACED_STAGE).def $(PIN_PLAN)

# The check must reject the placed layout with clk moved by 0.2 um along the south edge, and with clk
# and its east neighbour in release 1.4's order (cfg_clk) swapped.
MOVED_PIN := clk
NEIGHBOUR_PIN := cfg_clk

check-pins-bad: place
	@mkdir -p $(PINS_DIR)
	@awk -v pin=$(MOVED_PIN) '/^UNITS DISTANCE MICRONS/ { step = 0.2 * $$4 } /^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } inside && name == pin && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 += step } \
		{ print }' $(LAYOUT_DIR)/$(PLACED_STAGE).def > $(PINS_DIR)/moved.def
	@awk -v first=$(MOVED_PIN) -v second=$(NEIGHBOUR_PIN) '/^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
		inside && $$1 == "-" { name = $$2 } inside && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") && (name == first || name == second) \
			{ if (NR == FNR) { place[name] = $$0; next } print place[name == first ? second : first]; next } \
		NR == FNR { next } { print }' $(LAYOUT_DIR)/$(PLACED_STAGE).def $(LAYOUT_DIR)/$(PLACED_STAGE).def > $(PINS_DIR)/swapped.def
	@$(call rejected_pins,$(PINS_DIR),def)

# Both copies must fail: the moved one on that pin alone, the swapped one on both pins and the order.
define rejected_pins
for case in moved swapped; do \
	$(PYTHON_EXE) scripts/check_pins.py --$(2) $(1)/$$case.$(2) $(PIN_PLAN) > $(1)/$$case.log 2>&1; \
	grep -E '^(pins: FAIL|pin plan:)' $(1)/$$case.log; \
done; \
grep -q '^pin plan: FAIL, 1 fault and ' $(1)/moved.log && grep -q '^pins: FAIL pin $(MOVED_PIN), place [0-9]* of [0-9]* on the south edge' $(1)/moved.log \
	|| { echo "pin plan: the check did not reject $(MOVED_PIN) moved by 0.2 um, see $(1)/moved.log"; exit 1; }; \
grep -q '^pin plan: FAIL, 3 faults and ' $(1)/swapped.log && grep -q '^pins: FAIL pin $(MOVED_PIN), place' $(1)/swapped.log \
	&& grep -q '^pins: FAIL pin $(NEIGHBOUR_PIN), place' $(1)/swapped.log && grep -q '^pins: FAIL south edge: order differs' $(1)/swapped.log \
	|| { echo "pin plan: the check did not reject $(MOVED_PIN) and $(NEIGHBOUR_PIN) swapped, see $(1)/swapped.log"; exit 1; }; \
echo "pin plan: rejected $(MOVED_PIN) moved by 0.2 um and $(MOVED_PIN) swapped with $(NEIGHBOUR_PIN), see $(1)"
endef

# scan shift through every chain, with lengths and clocks traced in the database
check-scan: $(SCAN_TARGETS)

$(SCAN_TARGETS): check-scan-%: $(CHECK_LAYOUT_DIR)/%.odb
	@mkdir -p $(CHECKS_DIR)/scan
	@echo "scan shift $*: $(CHECKS_DIR)/scan/$*.log"
	@DATABASE=$< OUTPUT=$(CHECKS_DIR)/scan/$*.args USED_SPARES=$(USED_SPARES) $(QUERY) scripts/scan_chains.tcl > $(CHECKS_DIR)/scan/$*.chains.log 2>&1 \
		|| { tail -5 $(CHECKS_DIR)/scan/$*.chains.log; exit 1; }
	@grep '^scan chain' $(CHECKS_DIR)/scan/$*.chains.log
	@$(call simulate_gates,scan_shift_tb,$(CHECK_LAYOUT_DIR)/$*.v $(GATE_MODELS) scripts/scan_shift_tb.sv,$(call argument_file,$(CHECKS_DIR)/scan/$*.args)) \
		> $(CHECKS_DIR)/scan/$*.log 2>&1 || { grep '^scan shift' $(CHECKS_DIR)/scan/$*.log | head -30; exit 1; }
	@grep '^scan shift: every chain passed' $(CHECKS_DIR)/scan/$*.log || { echo "scan shift $*: no verdict"; exit 1; }

# outputs after both resets, from an unknown start, on the RTL and the netlists
check-reset: $(RESET_TARGETS)

check-reset-rtl: $(CHECK_RTL)
	@mkdir -p $(CHECKS_DIR)/reset
	@echo "reset rtl: $(CHECKS_DIR)/reset/rtl.log"
	@$(call simulate,reset_tb,$(CHECK_RTL) $(CELL_MODELS) $(SRAM_MODELS) scripts/reset_tb.sv,) \
		> $(CHECKS_DIR)/reset/rtl.log 2>&1 || { grep '^reset' $(CHECKS_DIR)/reset/rtl.log; exit 1; }
	@grep '^reset' $(CHECKS_DIR)/reset/rtl.log
	@grep -q '^reset: control outputs known' $(CHECKS_DIR)/reset/rtl.log || { echo "reset rtl: no verdict"; exit 1; }

$(CHECKED_STAGES:%=check-reset-%): check-reset-%: $(CHECK_LAYOUT_DIR)/%.odb
	@mkdir -p $(CHECKS_DIR)/reset
	@echo "reset $*: $(CHECKS_DIR)/reset/$*.log"
	@for sync in u_rst_sync_clk u_rst_sync_cfg; do \
		grep -qF "sg13g2_mux2_1 \\$$sync.u_bypass " $(CHECK_LAYOUT_DIR)/$*.v \
			|| { echo "reset $*: the bypass of $$sync is not one sg13g2_mux2_1"; exit 1; }; \
	done; echo "reset $*: each bypass is one sg13g2_mux2_1"
	@awk -v list="$(USED_SPARES)" 'BEGIN { while (list != "" && (getline line < list) > 0) if (line != "" && line !~ /^#/) used[line] = 1 } \
		/^ *sg13g2_[a-z0-9_]+ spare_/ && !($$2 in used) { name = $$2; cluster = name; sub(/_[a-z]+[0-9]+$$/, "_", cluster); spares++ } \
		name != "" { rest = $$0; while (match(rest, /\([^()]*\)/)) { net = substr(rest, RSTART + 1, RLENGTH - 2); \
			if (net != "" && index(net, cluster) != 1) { print "reset $*: spare cell " name " is connected to " net; wrong++ } \
			rest = substr(rest, RSTART + RLENGTH) } } \
		/\);/ { name = "" } \
		END { print "reset $*: " spares + 0 " spare cells in the netlist, tied off and not checked, " length(used) " used spares checked as logic"; \
			exit (wrong > 0) }' $(CHECK_LAYOUT_DIR)/$*.v
	@$(call simulate_gates,reset_tb,$(CHECK_LAYOUT_DIR)/$*.v $(GATE_MODELS) scripts/reset_tb.sv,) \
		> $(CHECKS_DIR)/reset/$*.log 2>&1 || { grep '^reset' $(CHECKS_DIR)/reset/$*.log; exit 1; }
	@grep '^reset' $(CHECKS_DIR)/reset/$*.log
	@grep -q '^reset: control outputs known' $(CHECKS_DIR)/reset/$*.log || { echo "reset $*: no verdict"; exit 1; }

# every row point within a fix's reach of an unused spare of each kind (Floorplan, section Spare cells)
SPARE_REACH_UM := 140

# The reach must stay within what the setup slack of the register map's paths at 8.000 ns allows a
# spare's delay (Floorplan, section Spare cells).
spare-budget: $(CHECK_LAYOUT_DIR)/final.odb $(BUILD)/views/$(TOP)_max.spef scripts/spare_budget.tcl constraints/func.sdc
	@mkdir -p $(CHECKS_DIR)
	@DATABASE=$< PARASITICS=$(BUILD)/views/$(TOP)_max.spef BUDGET_OUT=$(CHECKS_DIR)/spare_budget.txt $(QUERY) scripts/spare_budget.tcl \
		> $(CHECKS_DIR)/spare_budget.log 2>&1 || { tail -3 $(CHECKS_DIR)/spare_budget.log; exit 1; }
	@cat $(CHECKS_DIR)/spare_budget.txt
	@awk -v reach=$(SPARE_REACH_UM) '$$1 == "register_map" { found = 1; if ($$6 + 0 < reach) { print "spare budget: FAIL, the register map allows " $$6 " um, the reach is " reach " um"; exit 1 } } \
		END { if (!found) { print "spare budget: FAIL, no register map line"; exit 1 } }' $(CHECKS_DIR)/spare_budget.txt
	@echo "spare budget: PASS, the register map's slack allows the reach of $(SPARE_REACH_UM) um"

spare-reach: $(CHECK_LAYOUT_DIR)/final.def
	@python3 scripts/spare_reach.py $< --reach-um $(SPARE_REACH_UM) $(if $(USED_SPARES),--used $(USED_SPARES))

# a cluster within the same reach of both a read select and the held address's decoder
spare-sites: $(CHECK_LAYOUT_DIR)/final.def
	@python3 scripts/spare_sites.py $< $(CHECK_LAYOUT_DIR)/final.v --reach-um $(SPARE_REACH_UM)

# share of flops behind clock gates
check-gating: $(CHECK_LAYOUT_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(CHECKS_DIR)
	@DATABASE=$< OUTPUT=$(CHECKS_DIR)/gating.txt LIMIT=$(GATED_SHARE_MIN) USED_SPARES=$(USED_SPARES) $(QUERY) scripts/clock_gating.tcl \
		> $(CHECKS_DIR)/gating.log 2>&1 || { tail -3 $(CHECKS_DIR)/gating.log; exit 1; }
	@grep '^clock gating' $(CHECKS_DIR)/gating.log

# nothing on the chip's grid layer
check-topmetal2: $(CHECK_LAYOUT_DIR)/final.gds $(CHECK_LAYOUT_DIR)/final.def $(CHECK_LAYOUT_DIR)/$(PLACED_STAGE).odb
	@$(PYTHON_EXE) scripts/check_topmetal2.py --def $(CHECK_LAYOUT_DIR)/$(PLACED_STAGE).def $(CHECK_LAYOUT_DIR)/final.def \
		--gds $(CHECK_LAYOUT_DIR)/final.gds --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --map $(PLATFORM_DIR)/sg13g2.map

# standard-cell power of the workload, idle and quarter-rate runs at the typical corner, for each grade
# with its own case set and clk period
POWER_GRADES := 117 125
POWER_RUNS := workload idle quarter
POWER_BENCH ?= tb/rbw_filter_tb.sv

# 117.5 MHz: the workload may take 3% over release 1.3's 9.091 mW, so that one layout serves both grades
WORKLOAD_POWER_MAX_MW_117 := 9.364
IDLE_POWER_MAX_MW_117 := 0.509
QUARTER_POWER_MAX_MW_117 := 3.139
WORKLOAD_SRAM_POWER_MAX_MW_117 := 4.075
IDLE_SRAM_POWER_MAX_MW_117 := 0.001
QUARTER_SRAM_POWER_MAX_MW_117 := 0.186
POWER_LIMITS_117 := idle=$(IDLE_POWER_MAX) quarter=$(QUARTER_POWER_MAX) \
	workload_mw=$(WORKLOAD_POWER_MAX_MW_117) idle_mw=$(IDLE_POWER_MAX_MW_117) quarter_mw=$(QUARTER_POWER_MAX_MW_117) \
	workload_macros_mw=$(WORKLOAD_SRAM_POWER_MAX_MW_117) idle_macros_mw=$(IDLE_SRAM_POWER_MAX_MW_117) \
	quarter_macros_mw=$(QUARTER_SRAM_POWER_MAX_MW_117)

# 125 MHz: the ratios alone
POWER_LIMITS_125 := idle=$(IDLE_POWER_MAX) quarter=$(QUARTER_POWER_MAX)

# Nets unknown over most of the traffic window, in percent of the design's nets. Release 1.2 has 1.7,
# 65.7 and 3.8, because its data path holds unknown values until it first loads.
UNKNOWN_NETS_MAX_117 := workload=2.2 idle=66.2 quarter=4.3
# The 125 MHz runs leave as many nets unknown as the 117.5 MHz runs, so they keep the same limits.
UNKNOWN_NETS_MAX_125 := $(UNKNOWN_NETS_MAX_117)

.PHONY: $(POWER_GRADES:%=power-%)

# Both grades run, and the target fails at the end if either failed.
power:
	@failed=""; \
	for grade in $(POWER_GRADES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-$$grade || failed="$$failed power-$$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "power failed:$$failed"; exit 1; fi

$(POWER_GRADES:%=power-%): power-%: $(CHECK_LAYOUT_DIR)/final.def
	@SIMULATE='$(SIMULATE_GATES_TEMPLATE)' DUMP='$(DUMP_TEMPLATE)' ANALYSE='$(QUERY_ONE)' python3 scripts/power.py \
		--layout $(CHECK_LAYOUT_DIR) \
		--models $(GATE_MODELS) --bench $(POWER_BENCH) --runs $(POWER_RUNS) \
		--cases $(CASES_$*) --period-ns $(PERIOD_$*) \
		--limits $(POWER_LIMITS_$*) --max-unknown $(UNKNOWN_NETS_MAX_$*) \
		--work $(CHECKS_DIR)/power_$* --summary $(CHECKS_DIR)/power_$*.txt

# power by unit, group, clock network, gate, register and memory access of the 117.5 MHz runs,
# outside the checks
BREAKDOWN_LAYOUT_DIR ?= $(CHECK_LAYOUT_DIR)
BREAKDOWN_DIR ?= $(CHECKS_DIR)/power_breakdown

.PHONY: power-breakdown power-breakdown-1.4 power-against-1.4
power-breakdown: $(BREAKDOWN_LAYOUT_DIR)/final.def
	@mkdir -p $(BREAKDOWN_DIR)
	@SIMULATE='$(SIMULATE_GATES_TEMPLATE)' DUMP='$(DUMP_TEMPLATE)' ANALYSE='$(QUERY_ONE)' python3 scripts/power_breakdown.py \
		--layout $(BREAKDOWN_LAYOUT_DIR) \
		--models $(GATE_MODELS) --bench $(POWER_BENCH) --runs $(POWER_RUNS) \
		--cases $(CASES_117) --period-ns $(PERIOD_117) \
		--work $(BREAKDOWN_DIR) --report $(BREAKDOWN_DIR)/tables.txt

# The same breakdown of release 1.4's layout, by default its rebuild (make rebuild-release RELEASE=1.4),
# and both by unit side by side. Both take the same testbench and cases.
RELEASE_14_LAYOUT_DIR ?= $(BUILD)/rebuild/1.4/main/build/layout
RELEASE_14_BREAKDOWN_DIR := $(CHECKS_DIR)/power_breakdown_1.4

power-breakdown-1.4:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-breakdown \
		BREAKDOWN_LAYOUT_DIR=$(RELEASE_14_LAYOUT_DIR) BREAKDOWN_DIR=$(RELEASE_14_BREAKDOWN_DIR)

power-against-1.4: $(RELEASE_14_BREAKDOWN_DIR)/breakdown.json $(BREAKDOWN_DIR)/breakdown.json
	@python3 scripts/power_breakdown.py --compare $^ --labels 1.4 1.4c --runs $(POWER_RUNS) \
		--report $(BREAKDOWN_DIR)/against_1.4.txt

# The placement check on release 1.4's outline (box 1,983.36 x 1,239.84 um, under 53% at the start)
# must fail on both legs, the box and the utilization. It needs a build of 1.4, by default its rebuild
# (make rebuild-release RELEASE=1.4), so it stays out of the checks and the landing steps.
RELEASE_14_LAYOUT_DIR ?= $(BUILD)/rebuild/1.4/main/build/layout
OLD_OUTLINE_LOG := $(CHECKS_DIR)/place_1.4.log

.PHONY: check-place-1.4-bad
check-place-1.4-bad:
	@test -f $(RELEASE_14_LAYOUT_DIR)/5_power_grid.def && test -f $(RELEASE_14_LAYOUT_DIR)/8_detail_place.def \
		|| { echo "placement check on 1.4: no 5_power_grid.def and 8_detail_place.def in $(RELEASE_14_LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_PLACE) $(RELEASE_14_LAYOUT_DIR)/5_power_grid.def $(RELEASE_14_LAYOUT_DIR)/8_detail_place.def $(PLACE_PLAN) \
		> $(OLD_OUTLINE_LOG) 2>&1; status=$$?; \
	grep -E '^(outline:|utilization |FAIL |check:)' $(OLD_OUTLINE_LOG); \
	[ $$status -ne 0 ] && grep -q '^FAIL west leg is 991.68 um wide' $(OLD_OUTLINE_LOG) \
		&& grep -q '^FAIL south leg is 619.92 um high' $(OLD_OUTLINE_LOG) && grep -q '^FAIL box is 1983.36 x 1239.84 um' $(OLD_OUTLINE_LOG) \
		&& grep -q '^FAIL utilization 5[0-9.]*% at the start of placement' $(OLD_OUTLINE_LOG) \
		|| { echo "placement check on 1.4: not rejected on the legs, the box and the utilization, see $(OLD_OUTLINE_LOG)"; exit 1; }; \
	echo "placement check on 1.4: rejected on the legs, the box and the utilization, see $(OLD_OUTLINE_LOG)"

# Make targets, commands and file names that the README and the documents give must exist at the head.
# One that exists only at an earlier release may stand in a section or table row that names that
# release's commit, and check-doc-refs-history looks it up there. That part needs the repository's
# history, so it stays out of CI.
DOC_REFS_DIR := $(CHECKS_DIR)/doc_refs
DOC_REFS_DOCUMENTS := README.md $(sort $(wildcard doc/*.rst))
CHECK_DOC_REFS = $(PYTHON_EXE) scripts/check_doc_refs.py -v --readme README.md --work $(DOC_REFS_DIR)

.PHONY: check-doc-refs check-doc-refs-history check-doc-refs-bad

define doc_refs_verdict
grep -E '^(FAIL |doc refs)' $(1) || tail -5 $(1); echo "every reference and how it was judged: $(1)"
endef

check-doc-refs:
	@mkdir -p $(DOC_REFS_DIR)
	@$(CHECK_DOC_REFS) $(DOC_REFS_DOCUMENTS) > $(DOC_REFS_DIR)/head.log 2>&1; status=$$?; \
	$(call doc_refs_verdict,$(DOC_REFS_DIR)/head.log); exit $$status

check-doc-refs-history:
	@mkdir -p $(DOC_REFS_DIR)
	@$(CHECK_DOC_REFS) --history $(DOC_REFS_DOCUMENTS) > $(DOC_REFS_DIR)/history.log 2>&1; status=$$?; \
	$(call doc_refs_verdict,$(DOC_REFS_DIR)/history.log); exit $$status

# A copy of the Interface with a made-up target, path and build result in a section that names no
# release commit, and a make command that does not parse, must fail on all four.
BAD_DOC_TARGET := views-nominal
BAD_DOC_PATH := flow/fill.tcl
BAD_DOC_RESULT := build/views/$(TOP)_nominal.lib
BAD_DOC := $(DOC_REFS_DIR)/bad/interface.rst
BAD_DOC_LOG := $(DOC_REFS_DIR)/bad.log

check-doc-refs-bad:
	@rm -rf $(dir $(BAD_DOC)) && mkdir -p $(dir $(BAD_DOC))
	@{ cat doc/interface.rst; printf '\n\nNominal views\n=============\n\n%s\n' \
		'``make $(BAD_DOC_TARGET)`` writes ``$(BAD_DOC_RESULT)`` with ``$(BAD_DOC_PATH)``, and ``make -k views`` goes on after a failure.'; \
	} > $(BAD_DOC)
	@$(CHECK_DOC_REFS) $(BAD_DOC) > $(BAD_DOC_LOG) 2>&1; status=$$?; \
	grep -E '^(FAIL |doc refs)' $(BAD_DOC_LOG); \
	[ $$status -ne 0 ] && grep -q '^FAIL .*: make $(BAD_DOC_TARGET): no rule for $(BAD_DOC_TARGET) at the head' $(BAD_DOC_LOG) \
		&& grep -q '^FAIL .*: path $(BAD_DOC_PATH): $(BAD_DOC_PATH) is not in the head' $(BAD_DOC_LOG) \
		&& grep -q '^FAIL .*: build result $(BAD_DOC_RESULT): $(BAD_DOC_RESULT) is written by no rule at the head' $(BAD_DOC_LOG) \
		&& grep -q '^FAIL .*`make -k views`: unclassified' $(BAD_DOC_LOG) \
		|| { echo "doc refs: the check did not reject the made-up target, path and build result and the unparsed command, see $(BAD_DOC_LOG)"; exit 1; }; \
	echo "doc refs: rejected a made-up target, path and build result and a make command that does not parse, see $(BAD_DOC_LOG)"
