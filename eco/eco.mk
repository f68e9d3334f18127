# release 1.1: the clip status bits as an ECO on the routed 1.0 database

ECO_DIR := $(BUILD)/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := rtl tb model scripts
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
ECO_RTL := $(RTL:rtl/%=$(ECO_DIR)/src/rtl/%)
ECO_CONFIG := signoff/$(TOP)_saturation.toml
ECO_SOURCES := $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py scripts/* tests/cases/*) $(ECO_PATCHES)
BASE_DB := $(LAYOUT_DIR)/11_detail_route.odb

.PHONY: eco-sources eco eco-synth eco-equivalence eco-signoff eco-checks

# 1.0's sources with every patch of eco/ applied, in a copy under build/
eco-sources:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests
	@cp -r $(ECO_BASE) $(ECO_SRC).new/
	@cp -r tests/cases $(ECO_SRC).new/tests/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC).new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco sources: $(ECO_SRC), $(words $(ECO_PATCHES)) patches"

$(STAMP_DIR)/eco_sources.sum: $(ECO_SOURCES) FORCE
	$(stamp)

$(ECO_DIR)/src/.patched: $(STAMP_DIR)/eco_sources.sum
	@$(MAKE) --no-print-directory eco-sources ECO_SRC=$(ECO_DIR)/src
	@touch $@

# synthesis of the patched RTL, with the script and constraints of 1.0
eco-synth: $(ECO_NETLIST)

$(STAMP_DIR)/eco_synth.sum: $(STAMP_DIR)/eco_sources.sum constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO_NETLIST): $(STAMP_DIR)/eco_synth.sum $(ECO_DIR)/src/.patched
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco synthesis: $(ECO_SYNTH_DIR)/synth.log"
	@$(SYNTHESIZE) $(ECO_SYNTH_DIR) constraints/func.sdc $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# the patch: the changed registers' and gate enables' cones, on the nets of the routed 1.0 netlist
ECO_PATCH := $(ECO_DIR)/patch.tcl
STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(STAMP_DIR)/eco_patch.sum: $(ECO_NETLIST) $(LAYOUT_DIR)/11_detail_route.v scripts/eco_patch.py FORCE
	$(stamp)

$(ECO_PATCH): $(STAMP_DIR)/eco_patch.sum
	@echo "eco patch: $(ECO_DIR)/patch.txt"
	@python3 scripts/eco_patch.py --old $(LAYOUT_DIR)/11_detail_route.v --def $(LAYOUT_DIR)/11_detail_route.def \
		--new $(ECO_NETLIST) --liberty $(STDCELL_SLOW) $(foreach macro,$(SRAMS),--liberty $(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
		--tcl $@ --json $(ECO_DIR)/patch.json --report $(ECO_DIR)/patch.txt > $(ECO_DIR)/patch.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@tail -3 $(ECO_DIR)/patch.log

# ECO stages on the routed 1.0 database
ECO_ENV := RESULTS_DIR=$(CURDIR)/$(ECO_LAYOUT_DIR) REPORTS_DIR=$(CURDIR)/$(ECO_LAYOUT_DIR)/reports

$(STAMP_DIR)/eco_logic.sum: $(STAMP_DIR)/eco_patch.sum $(BASE_DB) flow/setup.tcl flow/eco_logic.tcl flow/eco_spares.tcl constraints/func.sdc FORCE
	$(stamp)

$(ECO_LAYOUT_DIR)/1_eco_logic.odb: $(STAMP_DIR)/eco_logic.sum $(ECO_PATCH)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	@echo "eco logic and placement: $(ECO_LAYOUT_DIR)/logs/1_eco_logic.log"
	@$(ECO_ENV) ECO_BASE=$(BASE_DB) ECO_PATCH=$(ECO_PATCH) $(LAYOUT) flow/eco_logic.tcl > $(ECO_LAYOUT_DIR)/logs/1_eco_logic.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/1_eco_logic.log; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT_DIR)/logs/1_eco_logic.log | tail -4

# new cells whose pins lie under held wires move to open sites, then the filler comes back
$(ECO_LAYOUT_DIR)/2_eco_place.odb: $(ECO_LAYOUT_DIR)/1_eco_logic.odb scripts/eco_sites.py flow/eco_fill.tcl
	@python3 scripts/eco_sites.py $(ECO_LAYOUT_DIR)/1_eco_logic.def --cells $(ECO_LAYOUT_DIR)/eco_cells.txt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef) \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --tcl $(ECO_LAYOUT_DIR)/eco_moves.tcl
	@echo "eco filler: $(ECO_LAYOUT_DIR)/logs/2_eco_place.log"
	@$(ECO_ENV) ECO_MOVES=$(ECO_LAYOUT_DIR)/eco_moves.tcl $(LAYOUT) flow/eco_fill.tcl > $(ECO_LAYOUT_DIR)/logs/2_eco_place.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/2_eco_place.log; exit 1; }

# the changed nets are routed with every other wire held as fixed metal, then spliced back
ROUTE_NETS := $(ECO_LAYOUT_DIR)/eco_nets.txt

$(ECO_LAYOUT_DIR)/4_eco_spliced.def: $(ECO_LAYOUT_DIR)/2_eco_place.odb scripts/eco_route.py flow/eco_route.tcl flow/eco_lef.tcl
	@python3 scripts/eco_route.py hold $(ECO_LAYOUT_DIR)/2_eco_place.def --nets $(ROUTE_NETS) \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --out $(ECO_LAYOUT_DIR)/3_eco_hold.def
	@echo "eco routing: $(ECO_LAYOUT_DIR)/logs/3_eco_route.log"
	@$(ECO_ENV) $(LAYOUT) flow/eco_route.tcl > $(ECO_LAYOUT_DIR)/logs/3_eco_route.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/3_eco_route.log; exit 1; }
	@python3 scripts/eco_route.py markers $(ECO_LAYOUT_DIR)/reports/eco_route_drc.rpt --nets $(ROUTE_NETS)
	@python3 scripts/eco_route.py splice $(ECO_LAYOUT_DIR)/2_eco_place.def --routed $(ECO_LAYOUT_DIR)/3_eco_routed.def \
		--nets $(ROUTE_NETS) --out $@

$(ECO_LAYOUT_DIR)/final.def: $(ECO_LAYOUT_DIR)/4_eco_spliced.def flow/eco_final.tcl
	@echo "eco database and parasitics: $(ECO_LAYOUT_DIR)/logs/4_eco_final.log"
	@$(ECO_ENV) $(LAYOUT) flow/eco_final.tcl > $(ECO_LAYOUT_DIR)/logs/4_eco_final.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/logs/4_eco_final.log; exit 1; }
	@grep -E '^(slow|fast) setup' $(ECO_LAYOUT_DIR)/logs/4_eco_final.log

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $@ --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef) \
		--cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds) \
		> $(ECO_LAYOUT_DIR)/logs/stream.log 2>&1 || { tail -5 $(ECO_LAYOUT_DIR)/logs/stream.log; exit 1; }
	@tail -1 $(ECO_LAYOUT_DIR)/logs/stream.log

eco: $(ECO_LAYOUT_DIR)/final.gds

# the routed ECO netlist against the patched RTL
eco-equivalence: $(ECO_LAYOUT_DIR)/final.def
	$(EQUIVALENCE) $(ECO_DIR)/equivalence $(ECO_LAYOUT_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(ECO_RTL)

include eco/views.mk

# the project's own checks on the ECO layout and its views
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_OVERRIDES := LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) RTL="$(ECO_RTL)" \
	PLACED_STAGE=final FINAL_STAGE=final CHECKED_STAGES=final
ECO_OWN_CHECKS := check-scan check-reset check-gating check-topmetal2
ECO_VIEW_CHECKS := eco-power check-eco-view-timing check-eco-view-timing-nominal check-eco-abstract check-eco-lef \
	eco-liberty-delta eco-compare

.PHONY: eco-power eco-compare $(ECO_OWN_CHECKS:%=eco-%)

$(ECO_OWN_CHECKS:%=eco-%): eco-%: $(ECO_LAYOUT_DIR)/final.gds
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_OVERRIDES)

eco-power: $(ECO_LAYOUT_DIR)/final.def $(ECO_DIR)/src/.patched
	@SIMULATE='$(SIMULATE_GATES_TEMPLATE)' DUMP='$(DUMP_TEMPLATE)' ANALYSE='$(QUERY_ONE)' python3 scripts/power.py \
		--layout $(ECO_LAYOUT_DIR) --models $(GATE_MODELS) --bench $(ECO_DIR)/src/tb/rbw_filter_tb.sv \
		--cases $(ECO_DIR)/src/tests/cases --runs workload idle quarter \
		--limits idle=$(IDLE_POWER_MAX) quarter=$(QUARTER_POWER_MAX) \
		--work $(ECO_CHECKS_DIR)/power --summary $(ECO_CHECKS_DIR)/power.txt

# the named hold path, the result stage's setup and the insertion delays against 1.0, at sign-off's parasitics
ECO_SIGNOFF_DIR := $(BUILD)/signoff/eco

eco-compare: $(ECO_LAYOUT_DIR)/final.def
	@ANALYSE='$(QUERY)' python3 scripts/compare_release.py --before $(LAYOUT_DIR)/final.odb $(SIGNOFF_DIR) \
		--after $(ECO_LAYOUT_DIR)/final.odb $(ECO_SIGNOFF_DIR) --work $(ECO_CHECKS_DIR)/compare \
		--summary $(ECO_CHECKS_DIR)/compare.txt

eco-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS:%=eco-%) $(ECO_VIEW_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi; \
	echo "eco checks: all passed"

# the ECO's whole sign-off
eco-signoff: $(ECO_LAYOUT_DIR)/final.gds eco-views
	@mkdir -p $(BUILD)/signoff
	@echo "eco sign-off: $(ECO_SIGNOFF_DIR).log"
	@signoff run $(ECO_CONFIG) -j 8 --out $(ECO_SIGNOFF_DIR) > $(ECO_SIGNOFF_DIR).log 2>&1; status=$$?; \
	grep -v "^ *note:" $(ECO_SIGNOFF_DIR).log; exit $$status
