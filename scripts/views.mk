# hand-off views of the routed layout, at sign-off's RC corners

EXTRACT ?= openroad -no_init -threads 4 -exit
VIEWS_DIR := $(BUILD)/views
VIEW_WORK := $(VIEWS_DIR)/work
CORNERS := slow typical fast
MODES := func shift

# environment of a session on the routed layout
VIEW_ENV = RESULTS_DIR=$(abspath $(LAYOUT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_WORK=$(abspath $(VIEW_WORK))

# RC of each corner: maximum for slow, minimum for fast
SPEF_slow := $(VIEWS_DIR)/$(TOP)_max.spef
SPEF_typical := $(VIEWS_DIR)/$(TOP).spef
SPEF_fast := $(VIEWS_DIR)/$(TOP)_min.spef
SPEFS := $(SPEF_slow) $(SPEF_typical) $(SPEF_fast)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _geometry.lef .v _power.v $(MODES:%=_%.sdc) $(CORNERS:%=_%.lib)) \
	$(SPEFS) $(VIEWS_DIR)/clock_insertion.txt

.PHONY: views check-view-timing check-view-timing-nominal check-abstract liberty-delta clock-insertion-delta pin-table

views: $(VIEWS)

$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# nominal, maximum and minimum RC from one extraction
$(SPEFS) &: $(LAYOUT_DIR)/final.def flow/rc_corners.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) $(EXTRACT) flow/rc_corners.tcl > $(VIEW_WORK)/rc_corners.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/rc_corners.log; exit 1; }
	@grep -c '^\*D_NET' $(SPEFS) | sed 's/^/nets: /'

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v &: $(LAYOUT_DIR)/final.def flow/abstract.tcl scripts/abstract_lef.py
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) $(QUERY) flow/abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) scripts/abstract_lef.py $(VIEW_WORK)/$(TOP)_box.lef $(LAYOUT_DIR)/final.def \
		$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEWS_DIR)/$(TOP).lef --free TopMetal2

# the abstract without its antenna lines, the drop-in geometry of pins, outline and obstructions
$(VIEWS_DIR)/$(TOP)_geometry.lef: $(VIEWS_DIR)/$(TOP).lef
	grep -v ANTENNA $< > $@

# Port delays are resolved with the slow corner at maximum RC and the fast at minimum.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(LAYOUT_DIR)/final.def $(SPEF_slow) $(SPEF_fast) flow/setup.tcl flow/constraints_view.tcl constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_MODE=$* CORNER_PARASITICS="slow $(abspath $(SPEF_slow)) fast $(abspath $(SPEF_fast))" \
		$(QUERY) flow/constraints_view.tcl > $(VIEW_WORK)/constraints_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/constraints_$*.log; exit 1; }

# one corner a session, each at its own RC
define timing_view
$(VIEWS_DIR)/$(TOP)_$(1).lib: $(LAYOUT_DIR)/final.def $(SPEF_$(1)) $(VIEWS_DIR)/$(TOP)_func.sdc flow/timing_view.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_PARASITICS=$(abspath $(SPEF_$(1))) \
		$$(QUERY) flow/timing_view.tcl > $(VIEW_WORK)/timing_view_$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/timing_view_$(1).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

$(VIEWS_DIR)/clock_insertion.txt: $(LAYOUT_DIR)/final.def $(SPEFS) scripts/clock_insertion.tcl constraints/func.sdc
	@mkdir -p $(VIEW_WORK)
	@rm -f $@.new
	@for corner in $(CORNERS); do \
		case $$corner in slow) spef=$(SPEF_slow) ;; typical) spef=$(SPEF_typical) ;; fast) spef=$(SPEF_fast) ;; esac; \
		log=$(VIEW_WORK)/clock_insertion_$$corner.log; \
		DATABASE=$(LAYOUT_DIR)/final.odb PARASITICS=$$spef CLOCK_CORNER=$$corner \
			$(QUERY) scripts/clock_insertion.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep -q '^Clock clk$$' $$log && grep -q '^Clock cfg_clk$$' $$log || { echo "clock insertion $$corner: no report"; exit 1; }; \
		{ echo "corner $$corner, $$(basename $$spef)"; sed -n '/^Clock /,/ skew$$/p' $$log; echo; } >> $@.new; \
	done
	@mv $@.new $@

# each view against flat timing at its corner's RC
check-view-timing: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP)_func.sdc \
		$(VIEWS_DIR)/$(TOP).v $(SPEF_slow) $(SPEF_fast) $(VIEWS_DIR)/$(TOP).lef scripts/view_timing.tcl
	@ANALYSE='$(QUERY)' $(PYTHON_EXE) scripts/check_view_timing.py --views $(VIEWS_DIR) --work $(VIEW_WORK)/view_timing \
		--corners slow fast --spef slow=$(SPEF_slow) fast=$(SPEF_fast)

# The slow view characterized at nominal RC must fail against flat timing at maximum RC. This target
# passes only when the check rejects that view on its comparisons.
NOMINAL_WORK := $(VIEW_WORK)/nominal

$(NOMINAL_WORK)/$(TOP)_slow.lib: $(LAYOUT_DIR)/final.def $(SPEF_typical) $(VIEWS_DIR)/$(TOP)_func.sdc flow/timing_view.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(LAYOUT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_WORK=$(abspath $(@D)) \
		VIEW_CORNER=slow VIEW_PARASITICS=$(abspath $(SPEF_typical)) VIEW_LIBRARY=$(abspath $@) \
		$(QUERY) flow/timing_view.tcl > $(@D)/timing_view_slow.log 2>&1 || { tail -20 $(@D)/timing_view_slow.log; exit 1; }

check-view-timing-nominal: $(NOMINAL_WORK)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP).v \
		$(SPEF_slow) scripts/view_timing.tcl
	@ANALYSE='$(QUERY)' $(PYTHON_EXE) scripts/check_view_timing.py --views $(VIEWS_DIR) --work $(NOMINAL_WORK)/view_timing \
		--corners slow --lib slow=$(NOMINAL_WORK)/$(TOP)_slow.lib --spef slow=$(SPEF_slow) \
		> $(NOMINAL_WORK)/check.log 2>&1; \
	grep -v '^view timing:   ' $(NOMINAL_WORK)/check.log | grep -v '^view timing: FAIL ' ; \
	grep -q '^view timing against flat: FAIL, [0-9]* of [0-9]* comparisons' $(NOMINAL_WORK)/check.log \
		|| { echo "view timing at nominal RC: the check did not reject the view"; exit 1; }; \
	echo "view timing at nominal RC: rejected, see $(NOMINAL_WORK)/check.log"

check-abstract: $(VIEWS_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.def
	@$(PYTHON_EXE) scripts/check_abstract.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(LAYOUT_DIR)/final.def \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Liberty arcs against the released views of 1.4 at the same RC corners
RELEASED_VIEWS := releases/1.4

liberty-delta: $(CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(CORNERS:%=$(RELEASED_VIEWS)/$(TOP)_%.lib) scripts/liberty_delta.py
	@$(PYTHON_EXE) scripts/liberty_delta.py --old $(RELEASED_VIEWS) --new $(VIEWS_DIR) --corners $(CORNERS) \
		> $(VIEW_WORK)/liberty_delta.txt; status=$$?; cat $(VIEW_WORK)/liberty_delta.txt; exit $$status

# every signal pin beside 1.4's, for the integration notes
PIN_TABLE := doc/pins.rst

pin-table: $(VIEWS_DIR)/$(TOP).lef $(RELEASED_VIEWS)/$(TOP).lef scripts/pin_table.py
	@$(PYTHON_EXE) scripts/pin_table.py --new $(VIEWS_DIR)/$(TOP).lef --old $(RELEASED_VIEWS)/$(TOP).lef --output $(PIN_TABLE)

# Insertion delay of each clock beside 1.4's, reported and not judged. The chip times its clocks to
# the new pins again, so no limit applies.
RELEASED_INSERTION := $(RELEASED_VIEWS)/clock_insertion.txt

clock-insertion-delta: $(VIEWS_DIR)/clock_insertion.txt $(RELEASED_INSERTION)
	@awk -v corners="$(CORNERS)" -v clocks="clk cfg_clk" -v release=$(notdir $(RELEASED_VIEWS)) \
		'{ side = NR == FNR ? "old" : "new" } \
		/^corner / { corner = $$2; sub(/,$$/, "", corner) } \
		/^Clock / { clock = $$2 } \
		NF == 3 && $$3 == "latency" { first[side, corner, clock] = $$1; last[side, corner, clock] = $$2 } \
		END { \
			printf "%-8s %-8s %-20s %-20s %s\n", "corner", "clock", release " (ns)", "new (ns)", "earliest, latest (ps)"; \
			split(corners, corner_list); split(clocks, clock_list); \
			for (i = 1; i in corner_list; i++) for (j = 1; j in clock_list; j++) { \
				key_old = "old" SUBSEP corner_list[i] SUBSEP clock_list[j]; key_new = "new" SUBSEP corner_list[i] SUBSEP clock_list[j]; \
				if (!(key_old in first) || !(key_new in first)) { \
					print "clock insertion: no figures of " clock_list[j] " at " corner_list[i] " in " (key_old in first ? ARGV[2] : ARGV[1]); \
					failed = 1; continue } \
				printf "%-8s %-8s %-20s %-20s %+.0f, %+.0f\n", corner_list[i], clock_list[j], \
					first[key_old] " to " last[key_old], first[key_new] " to " last[key_new], \
					1000 * (first[key_new] - first[key_old]), 1000 * (last[key_new] - last[key_old]) } \
			if (!failed) print "clock insertion: every clock at every corner beside release " release "'\''s, not judged"; \
			exit failed }' $(RELEASED_INSERTION) $(VIEWS_DIR)/clock_insertion.txt

# Figures of the routed layout for the Floorplan and the integration notes: the clock trees at slow
# and fast, the cells by role at every stage from legal placement, and the global routes' overflow
# and demand. Reported, not judged.
FIGURES_DIR := $(BUILD)/figures
FIGURE_STAGES := 8_detail_place 9_clock_tree 10_global_route final
FIGURES_SPEF_slow := $(SPEF_slow)
FIGURES_SPEF_fast := $(SPEF_fast)

.PHONY: layout-figures

layout-figures: $(FIGURES_DIR)/figures.txt

define figures_corner
$(FIGURES_DIR)/clock_$(1).txt: $(LAYOUT_DIR)/final.odb $(FIGURES_SPEF_$(1)) scripts/layout_figures.tcl constraints/func.sdc
	@mkdir -p $$(@D)
	@DATABASE=$(LAYOUT_DIR)/final.odb PARASITICS=$(FIGURES_SPEF_$(1)) FIGURES_CORNER=$(1) FIGURES_OUT=$$@.new \
		$$(QUERY) scripts/layout_figures.tcl > $$(@D)/clock_$(1).log 2>&1 || { tail -5 $$(@D)/clock_$(1).log; exit 1; }
	@grep -q '^clock cfg_clk at $(1): ' $$@.new || { echo "layout figures: no clock figures at $(1), see $$(@D)/clock_$(1).log"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,slow fast,$(eval $(call figures_corner,$(corner))))

define figures_stage
$(FIGURES_DIR)/cells_$(1).txt: $(LAYOUT_DIR)/$(1).odb scripts/layout_figures.tcl
	@mkdir -p $$(@D)
	@DATABASE=$(LAYOUT_DIR)/$(1).odb FIGURES_OUT=$$@.new \
		$$(QUERY) scripts/layout_figures.tcl > $$(@D)/cells_$(1).log 2>&1 || { tail -5 $$(@D)/cells_$(1).log; exit 1; }
	@grep -q '^decap capacitance: ' $$@.new || { echo "layout figures: no cell counts of $(1), see $$(@D)/cells_$(1).log"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach stage,$(FIGURE_STAGES),$(eval $(call figures_stage,$(stage))))

# The global route's log gives the overflow after the first routes and after repair, and the demand
# by layer of the first routes; the congestion report keeps the edges left after repair.
$(FIGURES_DIR)/figures.txt: $(foreach corner,slow fast,$(FIGURES_DIR)/clock_$(corner).txt) \
		$(foreach stage,$(FIGURE_STAGES),$(FIGURES_DIR)/cells_$(stage).txt) $(LAYOUT_DIR)/final.odb
	@log=$(LAYOUT_DIR)/logs/10_global_route.log; report=$(LAYOUT_DIR)/reports/congestion.rpt; \
	test -f $$log || { echo "layout figures: no $$log"; exit 1; }; \
	test $$(grep -c '^global routing: ' $$log) -eq 2 || { echo "layout figures: $$log has not two overflow lines"; exit 1; }; \
	grep -q 'Final congestion report' $$log || { echo "layout figures: no demand table in $$log"; exit 1; }; \
	{ echo "# generated by make layout-figures from $(LAYOUT_DIR)"; \
	  cat $(FIGURES_DIR)/clock_slow.txt; grep '^clock .* at fast: ' $(FIGURES_DIR)/clock_fast.txt; \
	  for stage in $(FIGURE_STAGES); do sed "s/^/$$stage: /" $(FIGURES_DIR)/cells_$$stage.txt; done; \
	  grep '^global routing: ' $$log | sed '1s/^/first routes, /; 2s/^/after repair, /'; \
	  sed -n '/Final congestion report/,/^Total/p' $$log | sed -n '1,/^Total/p' | grep -E '^(Metal|Total)' | sed 's/^/demand: /'; \
	  grep -m1 'Tightest area' $$log | sed 's/^.*Tightest/tightest/'; \
	  if test -s $$report; then grep 'bbox = ' $$report | sed 's/^[[:space:]]*/edge over the reserve after repair: /'; fi; \
	} > $@.new
	@mv $@.new $@
	@cat $@
