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

.PHONY: all synth floorplan place check-place equivalence clean FORCE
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
$(eval $(call layout_stage,4_pins,pins,$(LAYOUT_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_power_grid,power_grid,$(LAYOUT_DIR)/4_pins.odb))
$(eval $(call layout_stage,6_global_place,global_place,$(LAYOUT_DIR)/5_power_grid.odb))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,$(LAYOUT_DIR)/6_global_place.odb))
$(eval $(call layout_stage,8_detail_place,detail_place,$(LAYOUT_DIR)/7_scan_stitch.odb))

floorplan: $(LAYOUT_DIR)/5_power_grid.odb
place: $(LAYOUT_DIR)/8_detail_place.odb

# checks of the placed design
check-place: place
	$(CHECK_PLACE) $(LAYOUT_DIR)/5_power_grid.def $(LAYOUT_DIR)/8_detail_place.def

equivalence: place
	$(EQUIVALENCE) $(BUILD)/equivalence $(LAYOUT_DIR)/8_detail_place.v $(SYNTH_DIR)/stages $(RTL)

# clock tree, routing, sign-off and hand-off targets follow the placed database

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMP_DIR) $(BUILD)/equivalence

FORCE:
