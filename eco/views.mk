# hand-off views of release 1.1, from the routed ECO layout, at sign-off's RC corners

ECO_LAYOUT_DIR ?= $(BUILD)/eco/layout
ECO_VIEWS_DIR ?= $(BUILD)/eco/views
ECO_VIEW_WORK := $(ECO_VIEWS_DIR)/work
RELEASED_VIEWS_DIR := $(VIEWS_DIR)

# Sign-off's parasitics come from OpenROAD's extractor. The layout tool's own extraction reads 3.6% more
# capacitance on the same wires, so the corners are extracted by OpenROAD.
EXTRACT ?= openroad -no_init -threads 4 -exit

# environment of a session on the ECO layout
ECO_VIEW_ENV = RESULTS_DIR=$(abspath $(ECO_LAYOUT_DIR)) VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) VIEW_WORK=$(abspath $(ECO_VIEW_WORK))

# RC of each corner: maximum for slow, minimum for fast
ECO_SPEF_slow := $(ECO_VIEWS_DIR)/$(TOP)_max.spef
ECO_SPEF_typical := $(ECO_VIEWS_DIR)/$(TOP).spef
ECO_SPEF_fast := $(ECO_VIEWS_DIR)/$(TOP)_min.spef
ECO_SPEFS := $(ECO_SPEF_slow) $(ECO_SPEF_typical) $(ECO_SPEF_fast)

ECO_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/$(TOP),.gds .lef .v _power.v $(MODES:%=_%.sdc) $(CORNERS:%=_%.lib)) \
	$(ECO_SPEFS) $(ECO_VIEWS_DIR)/clock_insertion.txt

.PHONY: eco-views check-eco-view-timing check-eco-view-timing-nominal check-eco-abstract check-eco-lef eco-liberty-delta

eco-views: $(ECO_VIEWS)

$(ECO_VIEWS_DIR)/$(TOP).gds: $(ECO_LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# nominal, maximum and minimum RC from one extraction
$(ECO_SPEFS) &: $(ECO_LAYOUT_DIR)/final.def flow/rc_corners.tcl
	@mkdir -p $(ECO_VIEW_WORK)
	$(ECO_VIEW_ENV) $(EXTRACT) flow/rc_corners.tcl > $(ECO_VIEW_WORK)/rc_corners.log 2>&1 \
		|| { tail -20 $(ECO_VIEW_WORK)/rc_corners.log; exit 1; }
	@grep -c '^\*D_NET' $(ECO_SPEFS) | sed 's/^/nets: /'

$(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).v $(ECO_VIEWS_DIR)/$(TOP)_power.v &: $(ECO_LAYOUT_DIR)/final.def flow/abstract.tcl scripts/abstract_lef.py
	@mkdir -p $(ECO_VIEW_WORK)
	$(ECO_VIEW_ENV) $(QUERY) flow/abstract.tcl > $(ECO_VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(ECO_VIEW_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) scripts/abstract_lef.py $(ECO_VIEW_WORK)/$(TOP)_box.lef $(ECO_LAYOUT_DIR)/final.def \
		$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(ECO_VIEWS_DIR)/$(TOP).lef --free TopMetal2

# Port delays are resolved with the slow corner at maximum RC and the fast at minimum.
$(ECO_VIEWS_DIR)/$(TOP)_%.sdc: $(ECO_LAYOUT_DIR)/final.def $(ECO_SPEF_slow) $(ECO_SPEF_fast) flow/setup.tcl flow/constraints_view.tcl constraints/%.sdc
	@mkdir -p $(ECO_VIEW_WORK)
	$(ECO_VIEW_ENV) VIEW_MODE=$* CORNER_PARASITICS="slow $(abspath $(ECO_SPEF_slow)) fast $(abspath $(ECO_SPEF_fast))" \
		$(QUERY) flow/constraints_view.tcl > $(ECO_VIEW_WORK)/constraints_$*.log 2>&1 || { tail -20 $(ECO_VIEW_WORK)/constraints_$*.log; exit 1; }

# one corner a session, each at its own RC
define eco_timing_view
$(ECO_VIEWS_DIR)/$(TOP)_$(1).lib: $(ECO_LAYOUT_DIR)/final.def $(ECO_SPEF_$(1)) $(ECO_VIEWS_DIR)/$(TOP)_func.sdc flow/timing_view.tcl
	@mkdir -p $(ECO_VIEW_WORK)
	$(ECO_VIEW_ENV) VIEW_CORNER=$(1) VIEW_PARASITICS=$(abspath $(ECO_SPEF_$(1))) \
		$(QUERY) flow/timing_view.tcl > $(ECO_VIEW_WORK)/timing_view_$(1).log 2>&1 || { tail -20 $(ECO_VIEW_WORK)/timing_view_$(1).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_timing_view,$(corner))))

$(ECO_VIEWS_DIR)/clock_insertion.txt: $(ECO_LAYOUT_DIR)/final.def $(ECO_SPEFS) scripts/clock_insertion.tcl constraints/func.sdc
	@mkdir -p $(ECO_VIEW_WORK)
	@rm -f $@.new
	@for corner in $(CORNERS); do \
		case $$corner in slow) spef=$(ECO_SPEF_slow) ;; typical) spef=$(ECO_SPEF_typical) ;; fast) spef=$(ECO_SPEF_fast) ;; esac; \
		log=$(ECO_VIEW_WORK)/clock_insertion_$$corner.log; \
		DATABASE=$(ECO_LAYOUT_DIR)/final.odb PARASITICS=$$spef CLOCK_CORNER=$$corner \
			$(QUERY) scripts/clock_insertion.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep -q '^Clock clk$$' $$log && grep -q '^Clock cfg_clk$$' $$log || { echo "clock insertion $$corner: no report"; exit 1; }; \
		{ echo "corner $$corner, $$(basename $$spef)"; sed -n '/^Clock /,/ skew$$/p' $$log; echo; } >> $@.new; \
	done
	@mv $@.new $@

# each view against flat timing at its corner's RC
check-eco-view-timing: $(ECO_VIEWS_DIR)/$(TOP)_slow.lib $(ECO_VIEWS_DIR)/$(TOP)_fast.lib $(ECO_VIEWS_DIR)/$(TOP)_func.sdc \
		$(ECO_VIEWS_DIR)/$(TOP).v $(ECO_SPEF_slow) $(ECO_SPEF_fast) $(ECO_VIEWS_DIR)/$(TOP).lef scripts/view_timing.tcl
	@ANALYSE='$(QUERY)' $(PYTHON_EXE) scripts/check_view_timing.py --views $(ECO_VIEWS_DIR) --work $(ECO_VIEW_WORK)/view_timing \
		--corners slow fast --spef slow=$(ECO_SPEF_slow) fast=$(ECO_SPEF_fast)

# The slow view characterized at nominal RC must fail against flat timing at maximum RC. This target
# passes only when the check rejects that view on its comparisons.
ECO_NOMINAL_WORK := $(ECO_VIEW_WORK)/nominal

$(ECO_NOMINAL_WORK)/$(TOP)_slow.lib: $(ECO_LAYOUT_DIR)/final.def $(ECO_SPEF_typical) $(ECO_VIEWS_DIR)/$(TOP)_func.sdc flow/timing_view.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(ECO_LAYOUT_DIR)) VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) VIEW_WORK=$(abspath $(@D)) \
		VIEW_CORNER=slow VIEW_PARASITICS=$(abspath $(ECO_SPEF_typical)) VIEW_LIBRARY=$(abspath $@) \
		$(QUERY) flow/timing_view.tcl > $(@D)/timing_view_slow.log 2>&1 || { tail -20 $(@D)/timing_view_slow.log; exit 1; }

check-eco-view-timing-nominal: $(ECO_NOMINAL_WORK)/$(TOP)_slow.lib $(ECO_VIEWS_DIR)/$(TOP)_func.sdc $(ECO_VIEWS_DIR)/$(TOP).v \
		$(ECO_SPEF_slow) scripts/view_timing.tcl
	@ANALYSE='$(QUERY)' $(PYTHON_EXE) scripts/check_view_timing.py --views $(ECO_VIEWS_DIR) --work $(ECO_NOMINAL_WORK)/view_timing \
		--corners slow --lib slow=$(ECO_NOMINAL_WORK)/$(TOP)_slow.lib --spef slow=$(ECO_SPEF_slow) \
		> $(ECO_NOMINAL_WORK)/check.log 2>&1; \
	grep -v '^view timing:   ' $(ECO_NOMINAL_WORK)/check.log | grep -v '^view timing: FAIL ' ; \
	grep -q '^view timing against flat: FAIL, [0-9]* of [0-9]* comparisons' $(ECO_NOMINAL_WORK)/check.log \
		|| { echo "view timing at nominal RC: the check did not reject the view"; exit 1; }; \
	echo "view timing at nominal RC: rejected, see $(ECO_NOMINAL_WORK)/check.log"

check-eco-abstract: $(ECO_VIEWS_DIR)/$(TOP).lef $(ECO_LAYOUT_DIR)/final.def
	@$(PYTHON_EXE) scripts/check_abstract.py --lef $(ECO_VIEWS_DIR)/$(TOP).lef --def $(ECO_LAYOUT_DIR)/final.def \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# The released views are read, never rebuilt, so they are no prerequisite here.
check-eco-lef: $(ECO_VIEWS_DIR)/$(TOP).lef $(RELEASED_VIEWS_DIR)/$(TOP).lef
	@test -f $(RELEASED_VIEWS_DIR)/$(TOP).lef || { echo "lef: FAIL, no released abstract $(RELEASED_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@mkdir -p $(ECO_VIEW_WORK)
	@diff $(RELEASED_VIEWS_DIR)/$(TOP).lef $(ECO_VIEWS_DIR)/$(TOP).lef > $(ECO_VIEW_WORK)/lef.diff; status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "lef: PASS, the abstract equals release 1.0's ($$(wc -l < $(ECO_VIEWS_DIR)/$(TOP).lef) lines)"; \
	elif [ $$status -gt 1 ]; then \
		echo "lef: FAIL, the comparison could not run"; exit 1; \
	else \
		head -20 $(ECO_VIEW_WORK)/lef.diff; \
		echo "lef: FAIL, the abstract differs from release 1.0's in $$(grep -c '^[<>]' $(ECO_VIEW_WORK)/lef.diff) lines, see $(ECO_VIEW_WORK)/lef.diff"; \
		exit 1; \
	fi

eco-liberty-delta: $(CORNERS:%=$(ECO_VIEWS_DIR)/$(TOP)_%.lib) $(CORNERS:%=$(RELEASED_VIEWS_DIR)/$(TOP)_%.lib) scripts/liberty_delta.py
	@$(PYTHON_EXE) scripts/liberty_delta.py --old $(RELEASED_VIEWS_DIR) --new $(ECO_VIEWS_DIR) --corners $(CORNERS) \
		> $(ECO_VIEW_WORK)/liberty_delta.txt; status=$$?; cat $(ECO_VIEW_WORK)/liberty_delta.txt; exit $$status
