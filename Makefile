include tools/tools.mk

TOP := rbw_filter
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMP_DIR := $(BUILD)/stamps
RTL := $(sort $(wildcard rtl/*.sv))

export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export RESULTS_DIR := $(CURDIR)/$(LAYOUT_DIR)
export REPORTS_DIR := $(CURDIR)/$(LAYOUT_DIR)/reports
export SYNTH_NETLIST := $(CURDIR)/$(SYNTH_DIR)/$(TOP).v

.PHONY: all synth floorplan place clock-tree global-route route clock-pass gds picture signoff check-place equivalence clean FORCE
all: place check-place

# A stamp holds the hash of its inputs and is rewritten only when that changes, so a stage reruns
# when the content of a script, constraint or earlier result changes, not its date.
define stamp
@mkdir -p $(@D)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(STAMP_DIR)/synth.sum: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(SYNTH_DIR) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/time.txt

# layout stages: name, script, input
define layout_stage
$(STAMP_DIR)/$(1).sum: flow/setup.tcl flow/$(2).tcl constraints/func.sdc $(3) FORCE
	$$(stamp)

$(LAYOUT_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sum
	@mkdir -p $(LAYOUT_DIR)/logs $(REPORTS_DIR)
	@echo "layout $(1): $(LAYOUT_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); \
	$(LAYOUT) flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(LAYOUT_DIR)/logs/$(1).time
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_scan_swap,scan_swap,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,macros,$(LAYOUT_DIR)/2_scan_swap.odb))
$(eval $(call layout_stage,4_pins,pins,$(LAYOUT_DIR)/3_macros.odb releases/1.4/rbw_filter.lef))
$(eval $(call layout_stage,5_power_grid,power_grid,$(LAYOUT_DIR)/4_pins.odb))
$(eval $(call layout_stage,6_global_place,global_place,$(LAYOUT_DIR)/5_power_grid.odb flow/spares.tcl))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,$(LAYOUT_DIR)/6_global_place.odb))
$(eval $(call layout_stage,8_detail_place,detail_place,$(LAYOUT_DIR)/7_scan_stitch.odb flow/spares.tcl))

$(eval $(call layout_stage,9_clock_tree,clock_tree,$(LAYOUT_DIR)/8_detail_place.odb $(CLOCK_TREE_HOOK) flow/port_arrival.tcl flow/clock_offsets.tcl $(wildcard $(LAYOUT_DIR)/clock_offsets.tcl)))
$(eval $(call layout_stage,10_global_route,global_route,$(LAYOUT_DIR)/9_clock_tree.odb))
$(eval $(call layout_stage,11_detail_route,detail_route,$(LAYOUT_DIR)/10_global_route.odb))

clock-pass: $(LAYOUT_DIR)/11_detail_route.odb
	$(measure_arrival)

floorplan: $(LAYOUT_DIR)/5_power_grid.odb
place: $(LAYOUT_DIR)/8_detail_place.odb
clock-tree: $(LAYOUT_DIR)/9_clock_tree.odb
global-route: $(LAYOUT_DIR)/10_global_route.odb
route: $(LAYOUT_DIR)/11_detail_route.odb

# checks of the placed design
check-place: place
	$(CHECK_PLACE) $(LAYOUT_DIR)/5_power_grid.def $(LAYOUT_DIR)/8_detail_place.def $(PLACE_PLAN)

equivalence: place
	$(EQUIVALENCE) $(BUILD)/equivalence $(LAYOUT_DIR)/8_detail_place.v $(SYNTH_DIR)/stages $(RTL)

# final layout
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
PYTHON_EXE ?= python3

gds: $(LAYOUT_DIR)/final.gds

# The routed layout's clock arrival at the port registers is measured at sign-off's maximum RC. Where the
# mean at the s_axis registers (clk) or at the register port's (cfg_clk) misses release 1.4's by over
# 8 ps, the clock tree stage takes the miss as an offset on its aim
# and the stages from the tree on run again, in four passes at most. check-clock-arrival judges the
# result at both corners.
CLOCK_PASS_DIR := $(LAYOUT_DIR)/clock_pass
CLOCK_PASSES := 4

define measure_arrival
	@mkdir -p $(CLOCK_PASS_DIR)
	@RESULTS_DIR=$(abspath $(LAYOUT_DIR)) VIEWS_DIR=$(abspath $(CLOCK_PASS_DIR)) EXTRACT_DEF=$(abspath $(LAYOUT_DIR))/11_detail_route.def \
		$(EXTRACT) flow/rc_corners.tcl > $(CLOCK_PASS_DIR)/extract.log 2>&1 || { tail -5 $(CLOCK_PASS_DIR)/extract.log; exit 1; }
	@DATABASE=$(LAYOUT_DIR)/11_detail_route.odb PARASITICS=$(CLOCK_PASS_DIR)/$(TOP)_max.spef ARRIVAL_CORNER=slow \
		ARRIVAL_OUT=$(CLOCK_PASS_DIR)/clock_arrival_slow.txt $(QUERY) scripts/clock_arrival.tcl > $(CLOCK_PASS_DIR)/arrival.log 2>&1 \
		|| { tail -5 $(CLOCK_PASS_DIR)/arrival.log; exit 1; }
endef

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/11_detail_route.odb scripts/clock_offsets.py scripts/clock_arrival.tcl flow/rc_corners.tcl
	@for pass in $$(seq 1 $(CLOCK_PASSES)); do \
		$(MAKE) --no-print-directory route || exit 1; \
		$(MAKE) --no-print-directory clock-pass || exit 1; \
		last=$$([ $$pass -eq $(CLOCK_PASSES) ] && echo --report); \
		python3 scripts/clock_offsets.py --reference releases/1.4/clock_arrival_slow.txt --aim clk=s_axis cfg_clk=reg $$last \
			--layout $(CLOCK_PASS_DIR)/clock_arrival_slow.txt --offsets $(LAYOUT_DIR)/clock_offsets.tcl \
			--start flow/clock_offsets.tcl; status=$$?; \
		[ $$status -eq 0 ] && break; [ $$status -eq 3 ] || exit 1; \
	done
	cp $(LAYOUT_DIR)/11_detail_route.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_DIR)/11_detail_route.spef $(LAYOUT_DIR)/final.spef
	cp $(LAYOUT_DIR)/11_detail_route.v $(LAYOUT_DIR)/final.v
	cp $(LAYOUT_DIR)/11_detail_route.def $@

# the routed database, netlist and parasitics come with the DEF
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef: $(LAYOUT_DIR)/final.def ;

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $@ --top $(TOP) --map $(PLATFORM_DIR)/sg13g2.map \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(KIT)/sg13g2_sram/lef/%.lef) \
		--cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAMS:%=$(KIT)/sg13g2_sram/gds/%.gds) \
		> $(LAYOUT_DIR)/logs/stream.log 2>&1 || { tail -5 $(LAYOUT_DIR)/logs/stream.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/stream.log

# the README's picture is this one, committed as doc/layout.png
picture: $(LAYOUT_DIR)/final.png
	cp $(LAYOUT_DIR)/final.png doc/layout.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	$(PICTURE) scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -5 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# the hand-off views, and the sign-off of the routed block with the project's own checks; every check
# runs, and the target fails at the end if any failed
include scripts/views.mk

SIGNOFF_DIR := $(BUILD)/signoff/full

signoff: $(LAYOUT_DIR)/final.gds views
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	echo "sign-off: $(SIGNOFF_DIR).log"; \
	signoff run signoff/$(TOP).toml -j 8 --out $(SIGNOFF_DIR) > $(SIGNOFF_DIR).log 2>&1 || status=1; \
	grep -v "^ *note:" $(SIGNOFF_DIR).log; \
	$(MAKE) --no-print-directory check-place || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(BUILD)/equivalence $(VIEWS_DIR) $(BUILD)/checks

FORCE:

include tools/sim.mk
include scripts/checks.mk
include tests/tests.mk
include tests/traces.mk
include releases/releases.mk
include scripts/baseline.mk
