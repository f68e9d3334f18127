# hand-off views of release 1.2, from its routed layout, at sign-off's RC corners

VERSION_VIEWS_DIR := $(VERSION_DIR)/views
VERSION_VIEW_WORK := $(VERSION_VIEWS_DIR)/work

# environment of a session on the 1.2 layout
VERSION_VIEW_ENV = RESULTS_DIR=$(abspath $(VERSION_LAYOUT_DIR)) VIEWS_DIR=$(abspath $(VERSION_VIEWS_DIR)) VIEW_WORK=$(abspath $(VERSION_VIEW_WORK))

# RC of each corner: maximum for slow, minimum for fast
VERSION_SPEF_slow := $(VERSION_VIEWS_DIR)/$(TOP)_max.spef
VERSION_SPEF_typical := $(VERSION_VIEWS_DIR)/$(TOP).spef
VERSION_SPEF_fast := $(VERSION_VIEWS_DIR)/$(TOP)_min.spef
VERSION_SPEFS := $(VERSION_SPEF_slow) $(VERSION_SPEF_typical) $(VERSION_SPEF_fast)

VERSION_VIEWS := $(addprefix $(VERSION_VIEWS_DIR)/$(TOP),.gds .lef .v _power.v $(MODES:%=_%.sdc) $(CORNERS:%=_%.lib)) \
	$(VERSION_SPEFS) $(VERSION_VIEWS_DIR)/clock_insertion.txt

.PHONY: version-views check-version-view-timing check-version-view-timing-nominal check-version-abstract check-version-lef version-liberty-delta

version-views: $(VERSION_VIEWS)

$(VERSION_VIEWS_DIR)/$(TOP).gds: $(VERSION_LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# nominal, maximum and minimum RC from one extraction
$(VERSION_SPEFS) &: $(VERSION_LAYOUT_DIR)/final.def flow/rc_corners.tcl
	@mkdir -p $(VERSION_VIEW_WORK)
	$(VERSION_VIEW_ENV) $(EXTRACT) flow/rc_corners.tcl > $(VERSION_VIEW_WORK)/rc_corners.log 2>&1 \
		|| { tail -20 $(VERSION_VIEW_WORK)/rc_corners.log; exit 1; }
	@grep -c '^\*D_NET' $(VERSION_SPEFS) | sed 's/^/nets: /'

$(VERSION_VIEWS_DIR)/$(TOP).lef $(VERSION_VIEWS_DIR)/$(TOP).v $(VERSION_VIEWS_DIR)/$(TOP)_power.v &: $(VERSION_LAYOUT_DIR)/final.def flow/abstract.tcl scripts/abstract_lef.py
	@mkdir -p $(VERSION_VIEW_WORK)
	$(VERSION_VIEW_ENV) $(QUERY) flow/abstract.tcl > $(VERSION_VIEW_WORK)/abstract.log 2>&1 || { tail -20 $(VERSION_VIEW_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) scripts/abstract_lef.py $(VERSION_VIEW_WORK)/$(TOP)_box.lef $(VERSION_LAYOUT_DIR)/final.def \
		$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VERSION_VIEWS_DIR)/$(TOP).lef --free TopMetal2

# Port delays are resolved with the slow corner at maximum RC and the fast at minimum.
$(VERSION_VIEWS_DIR)/$(TOP)_%.sdc: $(VERSION_LAYOUT_DIR)/final.def $(VERSION_SPEF_slow) $(VERSION_SPEF_fast) flow/setup.tcl flow/constraints_view.tcl constraints/%.sdc
	@mkdir -p $(VERSION_VIEW_WORK)
	$(VERSION_VIEW_ENV) VIEW_MODE=$* CORNER_PARASITICS="slow $(abspath $(VERSION_SPEF_slow)) fast $(abspath $(VERSION_SPEF_fast))" \
		$(QUERY) flow/constraints_view.tcl > $(VERSION_VIEW_WORK)/constraints_$*.log 2>&1 || { tail -20 $(VERSION_VIEW_WORK)/constraints_$*.log; exit 1; }

# one corner a session, each at its own RC
define version_timing_view
$(VERSION_VIEWS_DIR)/$(TOP)_$(1).lib: $(VERSION_LAYOUT_DIR)/final.def $(VERSION_SPEF_$(1)) $(VERSION_VIEWS_DIR)/$(TOP)_func.sdc flow/timing_view.tcl
	@mkdir -p $(VERSION_VIEW_WORK)
	$(VERSION_VIEW_ENV) VIEW_CORNER=$(1) VIEW_PARASITICS=$(abspath $(VERSION_SPEF_$(1))) \
		$(QUERY) flow/timing_view.tcl > $(VERSION_VIEW_WORK)/timing_view_$(1).log 2>&1 || { tail -20 $(VERSION_VIEW_WORK)/timing_view_$(1).log; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call version_timing_view,$(corner))))

$(VERSION_VIEWS_DIR)/clock_insertion.txt: $(VERSION_LAYOUT_DIR)/final.def $(VERSION_SPEFS) scripts/clock_insertion.tcl constraints/func.sdc
	@mkdir -p $(VERSION_VIEW_WORK)
	@rm -f $@.new
	@for corner in $(CORNERS); do \
		case $$corner in slow) spef=$(VERSION_SPEF_slow) ;; typical) spef=$(VERSION_SPEF_typical) ;; fast) spef=$(VERSION_SPEF_fast) ;; esac; \
		log=$(VERSION_VIEW_WORK)/clock_insertion_$$corner.log; \
		DATABASE=$(VERSION_LAYOUT_DIR)/final.odb PARASITICS=$$spef CLOCK_CORNER=$$corner \
			$(QUERY) scripts/clock_insertion.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
		grep -q '^Clock clk$$' $$log && grep -q '^Clock cfg_clk$$' $$log || { echo "clock insertion $$corner: no report"; exit 1; }; \
		{ echo "corner $$corner, $$(basename $$spef)"; sed -n '/^Clock /,/ skew$$/p' $$log; echo; } >> $@.new; \
	done
	@mv $@.new $@

# each view against flat timing at its corner's RC
check-version-view-timing: $(VERSION_VIEWS_DIR)/$(TOP)_slow.lib $(VERSION_VIEWS_DIR)/$(TOP)_fast.lib $(VERSION_VIEWS_DIR)/$(TOP)_func.sdc \
		$(VERSION_VIEWS_DIR)/$(TOP).v $(VERSION_SPEF_slow) $(VERSION_SPEF_fast) $(VERSION_VIEWS_DIR)/$(TOP).lef scripts/view_timing.tcl
	@ANALYSE='$(QUERY)' $(PYTHON_EXE) scripts/check_view_timing.py --views $(VERSION_VIEWS_DIR) --work $(VERSION_VIEW_WORK)/view_timing \
		--corners slow fast --spef slow=$(VERSION_SPEF_slow) fast=$(VERSION_SPEF_fast)

# The slow view characterized at nominal RC must fail against flat timing at maximum RC. This target
# passes only when the check rejects that view on its comparisons.
VERSION_NOMINAL_WORK := $(VERSION_VIEW_WORK)/nominal

$(VERSION_NOMINAL_WORK)/$(TOP)_slow.lib: $(VERSION_LAYOUT_DIR)/final.def $(VERSION_SPEF_typical) $(VERSION_VIEWS_DIR)/$(TOP)_func.sdc flow/timing_view.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(abspath $(VERSION_LAYOUT_DIR)) VIEWS_DIR=$(abspath $(VERSION_VIEWS_DIR)) VIEW_WORK=$(abspath $(@D)) \
		VIEW_CORNER=slow VIEW_PARASITICS=$(abspath $(VERSION_SPEF_typical)) VIEW_LIBRARY=$(abspath $@) \
		$(QUERY) flow/timing_view.tcl > $(@D)/timing_view_slow.log 2>&1 || { tail -20 $(@D)/timing_view_slow.log; exit 1; }

check-version-view-timing-nominal: $(VERSION_NOMINAL_WORK)/$(TOP)_slow.lib $(VERSION_VIEWS_DIR)/$(TOP)_func.sdc $(VERSION_VIEWS_DIR)/$(TOP).v \
		$(VERSION_SPEF_slow) scripts/view_timing.tcl
	@ANALYSE='$(QUERY)' $(PYTHON_EXE) scripts/check_view_timing.py --views $(VERSION_VIEWS_DIR) --work $(VERSION_NOMINAL_WORK)/view_timing \
		--corners slow --lib slow=$(VERSION_NOMINAL_WORK)/$(TOP)_slow.lib --spef slow=$(VERSION_SPEF_slow) \
		> $(VERSION_NOMINAL_WORK)/check.log 2>&1; \
	grep -v '^view timing:   ' $(VERSION_NOMINAL_WORK)/check.log | grep -v '^view timing: FAIL ' ; \
	grep -q '^view timing against flat: FAIL, [0-9]* of [0-9]* comparisons' $(VERSION_NOMINAL_WORK)/check.log \
		|| { echo "view timing at nominal RC: the check did not reject the view"; exit 1; }; \
	echo "view timing at nominal RC: rejected, see $(VERSION_NOMINAL_WORK)/check.log"

check-version-abstract: $(VERSION_VIEWS_DIR)/$(TOP).lef $(VERSION_LAYOUT_DIR)/final.def
	@$(PYTHON_EXE) scripts/check_abstract.py --lef $(VERSION_VIEWS_DIR)/$(TOP).lef --def $(VERSION_LAYOUT_DIR)/final.def \
		--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# The released views are read, never rebuilt, so they are no prerequisite here.
check-version-lef: $(VERSION_VIEWS_DIR)/$(TOP).lef $(RELEASED_VIEWS_DIR)/$(TOP).lef
	@test -f $(RELEASED_VIEWS_DIR)/$(TOP).lef || { echo "lef: FAIL, no released abstract $(RELEASED_VIEWS_DIR)/$(TOP).lef"; exit 1; }
	@mkdir -p $(VERSION_VIEW_WORK)
	@diff $(RELEASED_VIEWS_DIR)/$(TOP).lef $(VERSION_VIEWS_DIR)/$(TOP).lef > $(VERSION_VIEW_WORK)/lef.diff; status=$$?; \
	if [ $$status -eq 0 ]; then \
		echo "lef: PASS, the abstract equals release 1.0's ($$(wc -l < $(VERSION_VIEWS_DIR)/$(TOP).lef) lines)"; \
	elif [ $$status -gt 1 ]; then \
		echo "lef: FAIL, the comparison could not run"; exit 1; \
	else \
		head -20 $(VERSION_VIEW_WORK)/lef.diff; \
		echo "lef: FAIL, the abstract differs from release 1.0's in $$(grep -c '^[<>]' $(VERSION_VIEW_WORK)/lef.diff) lines, see $(VERSION_VIEW_WORK)/lef.diff"; \
		exit 1; \
	fi

version-liberty-delta: $(CORNERS:%=$(VERSION_VIEWS_DIR)/$(TOP)_%.lib) $(CORNERS:%=$(ECO_VIEWS_DIR)/$(TOP)_%.lib) scripts/liberty_delta.py
	@$(PYTHON_EXE) scripts/liberty_delta.py --old $(ECO_VIEWS_DIR) --new $(VERSION_VIEWS_DIR) --corners $(CORNERS) \
		> $(VERSION_VIEW_WORK)/liberty_delta.txt; status=$$?; cat $(VERSION_VIEW_WORK)/liberty_delta.txt; exit $$status
