# timing of release 1.3's routed layout at the 125 MHz clock, one corner a session at sign-off's RC corners

BASELINE_BUILD ?= $(BUILD)/rebuild/1.3/main/build
BASELINE_CONSTRAINTS ?= $(BASELINE_BUILD)/../constraints/func.sdc
BASELINE_DIR ?= $(BUILD)/baseline
BASELINE_PERIOD := 8.000
BASELINE_SDC := $(BASELINE_DIR)/func_$(BASELINE_PERIOD).sdc
BASELINE_SPEF_slow := $(BASELINE_BUILD)/views/$(TOP)_max.spef
BASELINE_SPEF_fast := $(BASELINE_BUILD)/views/$(TOP)_min.spef

# release 1.3's figures at 8.51 ns from its release run, which the same setup must give again
BASELINE_REFERENCE := setup_slow=0.226 hold_slow=0.287 hold_fast=0.063
BASELINE_TOLERANCE := 0.005

.PHONY: baseline baseline-sdc baseline-compare check-timing-classes-bad

baseline: $(BASELINE_DIR)/classes.txt

# The functional constraints give clk's period and three bounds of one clk period (the reset
# assertion and both directions between the clocks). Each is set to the new period and counted, so a
# changed constraints file stops the rule rather than giving a mixed set.
baseline-sdc: $(BASELINE_SDC)

$(BASELINE_SDC): $(BASELINE_CONSTRAINTS) scripts/baseline.mk
	@mkdir -p $(@D)
	@awk -v period=$(BASELINE_PERIOD) ' \
		/^create_clock -name clk -period 8\.51 / { sub(/-period 8\.51 /, "-period " period " "); clocks++ } \
		/^set_max_delay -ignore_clock_latency 8\.51 / { sub(/-ignore_clock_latency 8\.51 /, "-ignore_clock_latency " period " "); bounds++ } \
		{ print } \
		END { if (clocks != 1 || bounds != 3) { printf "baseline sdc: %d clk periods and %d one-period bounds found, 1 and 3 expected\n", clocks, bounds > "/dev/stderr"; exit 1 } }' \
		$< > $@.new
	@! grep -n '8\.51' $@.new || { echo "baseline sdc: a period of 8.51 ns is left in $@.new"; exit 1; }
	@mv $@.new $@
	@echo "baseline sdc: $@, clk and three bounds at $(BASELINE_PERIOD) ns"

# both periods at both corners: 8.51 ns checks the setup against the release run
baseline_period_sdc = $(if $(filter 8.51,$(1)),$(BASELINE_CONSTRAINTS),$(BASELINE_SDC))

define baseline_timing
$(BASELINE_DIR)/$(1)/$(2).tsv: $(call baseline_period_sdc,$(1)) $(BASELINE_BUILD)/layout/final.odb $(BASELINE_SPEF_$(2)) scripts/timing_baseline.tcl
	@mkdir -p $$(@D)
	@DATABASE=$(BASELINE_BUILD)/layout/final.odb PARASITICS=$(BASELINE_SPEF_$(2)) CONSTRAINTS=$(call baseline_period_sdc,$(1)) \
		BASELINE_CORNER=$(2) BASELINE_OUT=$$@.new $(QUERY) scripts/timing_baseline.tcl > $$(@D)/$(2).log 2>&1 \
		|| { tail -5 $$(@D)/$(2).log; exit 1; }
	@mv $$@.new $$@
	@grep '^timing baseline: ' $$(@D)/$(2).log | sed 's/^timing baseline: /timing $(1) ns: /'
endef
$(foreach period,8.51 $(BASELINE_PERIOD),$(foreach corner,slow fast,$(eval $(call baseline_timing,$(period),$(corner)))))

BASELINE_RUNS := $(foreach corner,slow fast,$(BASELINE_DIR)/$(BASELINE_PERIOD)/$(corner).tsv $(BASELINE_DIR)/8.51/$(corner).tsv)

$(BASELINE_DIR)/classes.txt: $(BASELINE_RUNS) scripts/timing_classes.py
	@$(PYTHON_EXE) scripts/timing_classes.py report --period $(BASELINE_PERIOD) \
		--slow $(BASELINE_DIR)/$(BASELINE_PERIOD)/slow.tsv --fast $(BASELINE_DIR)/$(BASELINE_PERIOD)/fast.tsv \
		--reference-slow $(BASELINE_DIR)/8.51/slow.tsv --reference-fast $(BASELINE_DIR)/8.51/fast.tsv \
		--expect $(BASELINE_REFERENCE) --tolerance $(BASELINE_TOLERANCE) \
		--table $(BASELINE_DIR)/classes.tsv > $@.new || { tail -3 $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^setup and hold by class/,/^$$/p' $@
	@echo "baseline: $@"

# classes of several baselines side by side, BASELINE_COMPARE="LABEL=FOLDER ..." with the folders of
# their BASELINE_DIR
baseline-compare:
	@test -n "$(BASELINE_COMPARE)" || { echo "baseline compare: name LABEL=FOLDER pairs in BASELINE_COMPARE"; exit 1; }
	@$(PYTHON_EXE) scripts/timing_classes.py compare $(addsuffix /classes.tsv,$(BASELINE_COMPARE))

# The classifier must stop on a path line that it cannot read and on an endpoint that no class takes.
BASELINE_BAD_DIR := $(BASELINE_DIR)/bad

check-timing-classes-bad: $(BASELINE_DIR)/$(BASELINE_PERIOD)/slow.tsv scripts/timing_classes.py
	@mkdir -p $(BASELINE_BAD_DIR)
	@awk -F'\t' '!done && $$1 == "path" { $$5 = "slack"; done = 1 } { print }' OFS='\t' $< > $(BASELINE_BAD_DIR)/unparsable.tsv
	@awk -F'\t' '!done && $$1 == "path" { $$7 = "u_fft_engine.u_butterfly.probe_latch/D"; done = 1 } { print }' OFS='\t' $< > $(BASELINE_BAD_DIR)/unclassed.tsv
	@for case in unparsable unclassed; do \
		$(PYTHON_EXE) scripts/timing_classes.py report --period $(BASELINE_PERIOD) --slow $(BASELINE_BAD_DIR)/$$case.tsv \
			> $(BASELINE_BAD_DIR)/$$case.log 2>&1; status=$$?; \
		tail -1 $(BASELINE_BAD_DIR)/$$case.log; \
		[ $$status -eq 1 ] || { echo "timing classes: the $$case input was not rejected (exit $$status)"; exit 1; }; \
	done
	@grep -q 'cannot read' $(BASELINE_BAD_DIR)/unparsable.log && grep -q 'falls in no class' $(BASELINE_BAD_DIR)/unclassed.log \
		|| { echo "timing classes: rejected, but not for the planted faults"; exit 1; }
	@echo "timing classes: rejected an unreadable path and an endpoint of no class, see $(BASELINE_BAD_DIR)"

# the current routed layout by class at both grades, one corner a session at sign-off's RC corners: the
# functional constraints at 8.000 ns, and a copy with clk and its three bounds at 8.51 ns
TIMING_BUILD ?= $(BUILD)
TIMING_DIR ?= $(BUILD)/timing
TIMING_PERIODS := 8.000 8.51
TIMING_SPEF_slow = $(TIMING_BUILD)/views/$(TOP)_max.spef
TIMING_SPEF_fast = $(TIMING_BUILD)/views/$(TOP)_min.spef
timing_sdc = $(if $(filter 8.51,$(1)),$(TIMING_DIR)/func_8.51.sdc,constraints/func.sdc)

.PHONY: timing-classes

timing-classes: $(TIMING_PERIODS:%=$(TIMING_DIR)/classes_%.txt)

$(TIMING_DIR)/func_8.51.sdc: constraints/func.sdc scripts/baseline.mk
	@mkdir -p $(@D)
	@awk ' \
		/^create_clock -name clk -period 8\.000 / { sub(/-period 8\.000 /, "-period 8.51 "); clocks++ } \
		/^set_max_delay -ignore_clock_latency 8\.000 / { sub(/-ignore_clock_latency 8\.000 /, "-ignore_clock_latency 8.51 "); bounds++ } \
		{ print } \
		END { if (clocks != 1 || bounds != 3) { printf "timing sdc: %d clk periods and %d one-period bounds found, 1 and 3 expected\n", clocks, bounds > "/dev/stderr"; exit 1 } }' \
		$< > $@.new
	@mv $@.new $@

define layout_timing
$(TIMING_DIR)/$(1)/$(2).tsv: $(call timing_sdc,$(1)) $(TIMING_BUILD)/layout/final.odb $(TIMING_SPEF_$(2)) scripts/timing_baseline.tcl
	@mkdir -p $$(@D)
	@DATABASE=$(TIMING_BUILD)/layout/final.odb PARASITICS=$(TIMING_SPEF_$(2)) CONSTRAINTS=$(call timing_sdc,$(1)) \
		BASELINE_CORNER=$(2) BASELINE_OUT=$$@.new $(QUERY) scripts/timing_baseline.tcl > $$(@D)/$(2).log 2>&1 \
		|| { tail -5 $$(@D)/$(2).log; exit 1; }
	@mv $$@.new $$@
	@grep '^timing baseline: ' $$(@D)/$(2).log | sed 's/^timing baseline: /timing $(1) ns: /'
endef
$(foreach period,$(TIMING_PERIODS),$(foreach corner,slow fast,$(eval $(call layout_timing,$(period),$(corner)))))

$(TIMING_DIR)/classes_%.txt: $(TIMING_DIR)/%/slow.tsv $(TIMING_DIR)/%/fast.tsv scripts/timing_classes.py
	@$(PYTHON_EXE) scripts/timing_classes.py report --period $* --slow $(TIMING_DIR)/$*/slow.tsv --fast $(TIMING_DIR)/$*/fast.tsv \
		--table $(TIMING_DIR)/classes_$*.tsv > $@.new || { tail -3 $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^setup and hold by class/,/^$$/p' $@
	@echo "timing classes: $@"

# A floorplan's timing by class at global route, on the estimated parasitics of the global routes, at
# 8.000 ns and both corners.
GLOBAL_TIMING_DIR ?= $(BUILD)/timing/global_route

.PHONY: timing-classes-global

timing-classes-global: $(GLOBAL_TIMING_DIR)/classes.txt

define global_timing
$(GLOBAL_TIMING_DIR)/$(1).tsv: $(LAYOUT_DIR)/10_global_route.odb constraints/func.sdc scripts/timing_baseline.tcl
	@mkdir -p $$(@D)
	@DATABASE=$(LAYOUT_DIR)/10_global_route.odb PARASITICS=global_routes CONSTRAINTS=constraints/func.sdc \
		BASELINE_CORNER=$(1) BASELINE_OUT=$$@.new $(QUERY) scripts/timing_baseline.tcl > $$(@D)/$(1).log 2>&1 \
		|| { tail -5 $$(@D)/$(1).log; exit 1; }
	@mv $$@.new $$@
	@grep '^timing baseline: ' $$(@D)/$(1).log | sed 's/^timing baseline: /timing at global route: /'
endef
$(foreach corner,slow fast,$(eval $(call global_timing,$(corner))))

$(GLOBAL_TIMING_DIR)/classes.txt: $(GLOBAL_TIMING_DIR)/slow.tsv $(GLOBAL_TIMING_DIR)/fast.tsv scripts/timing_classes.py
	@$(PYTHON_EXE) scripts/timing_classes.py report --period 8.000 --slow $(GLOBAL_TIMING_DIR)/slow.tsv \
		--fast $(GLOBAL_TIMING_DIR)/fast.tsv --table $(GLOBAL_TIMING_DIR)/classes.tsv > $@.new || { tail -3 $@.new; exit 1; }
	@mv $@.new $@
	@sed -n '/^setup and hold by class/,/^$$/p' $@
	@echo "timing classes at global route: $@"

# Routing demand by layer at global route, as a table by region and a picture per layer. The regions are
# the arrangement's: the east column with its channel, the notch's inner corner and the engine.
CONGESTION_DIR ?= $(BUILD)/congestion
CONGESTION_REGIONS ?= east_column=693,280,862,1134 inner_corner=700,250,1020,522 engine=168,280,693,1134

.PHONY: congestion-map stage-picture

congestion-map: $(CONGESTION_DIR)/demand.txt

$(CONGESTION_DIR)/global_route.guide: $(LAYOUT_DIR)/10_global_route.odb scripts/congestion_guides.tcl
	@mkdir -p $(@D)
	@DATABASE=$< GUIDE_OUT=$(abspath $@) $(QUERY) scripts/congestion_guides.tcl > $(@D)/guides.log 2>&1 || { tail -5 $(@D)/guides.log; exit 1; }

# The stage writes its DEF beside the database, which is the rule's target.
$(CONGESTION_DIR)/demand.txt: $(CONGESTION_DIR)/global_route.guide $(LAYOUT_DIR)/10_global_route.odb scripts/congestion_map.py
	@python3 scripts/congestion_map.py $< --def $(LAYOUT_DIR)/10_global_route.def $(addprefix --region ,$(CONGESTION_REGIONS)) \
		--picture $(CONGESTION_DIR)/demand_{layer}.png > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# a picture of the cells at global route, without wires
stage-picture: $(LAYOUT_DIR)/10_global_route.odb scripts/stage_picture.tcl
	@mkdir -p $(CONGESTION_DIR)
	@STAGE_DEF=$(LAYOUT_DIR)/10_global_route.def PICTURE_OUT=$(CONGESTION_DIR)/placement.png $(PICTURE) scripts/stage_picture.tcl > $(CONGESTION_DIR)/picture.log 2>&1 \
		|| { tail -5 $(CONGESTION_DIR)/picture.log; exit 1; }
	@echo "picture: $(CONGESTION_DIR)/placement.png"
