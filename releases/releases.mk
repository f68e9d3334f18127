# earlier releases rebuilt from their commits, the built abstract against the pin plan, and release 1.4's
# clock arrival as a reference

LAYER_NAMES := $(PLATFORM_DIR)/sg13g2.lyp
MOVED_CELL := sg13g2_nand2_1

.PHONY: release-build rebuild-release compare-release release-digests check-release-digests-bad \
	check-release-lef check-release-lef-bad clock-arrival check-clock-arrival check-clock-arrival-bad release-clock-arrival

# release, commit, the make targets (joined by +) that build its GDS there, and its layout and views folders under build/
RELEASES := 1.0,32697fa,gds,layout,views 1.1,06c1e90,eco,eco/layout,eco/views 1.2,7ce5c7c,version,version/layout,version/views \
	1.3,8d1b2cc,gds+views,layout,views 1.4,c5df7e0,gds+views,layout,views 1.4c,297de7e,gds+views,layout,views

comma := ,
release_row := $(subst $(comma), ,$(filter $(RELEASE)$(comma)%,$(RELEASES)))
RELEASE_COMMIT := $(word 2,$(release_row))
RELEASE_TARGET := $(subst +, ,$(word 3,$(release_row)))
RELEASE_LAYOUT := $(word 4,$(release_row))
RELEASE_VIEWS := $(word 5,$(release_row))
RELEASE_NAMES := $(foreach row,$(RELEASES),$(firstword $(subst $(comma), ,$(row))))
known_release = test -n "$(RELEASE_COMMIT)" || { echo "releases: name one of $(RELEASE_NAMES) as RELEASE"; exit 1; }

# The release's commit is extracted into its own folder, with the locked limits alone beside it where
# its sign-off looks for the lock. The testbench and cases locked now are 1.4's and do not apply to it.
REBUILD_DIR := $(BUILD)/rebuild/$(RELEASE)
RELEASE_TREE := $(REBUILD_DIR)/main
RELEASE_BUILD ?= $(RELEASE_TREE)/build

# The release's make runs in the caller's environment, without the variables that this make defines or
# exports, so that none of them leaks into the older rules.
own_variables = $(foreach name,$(filter-out SHELL,$(.VARIABLES)),$(if $(filter file override command,$(firstword $(origin $(name)))),$(name)))
RELEASE_ENV = env $(foreach name,$(own_variables) MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES,-u '$(name)')
RELEASE_MAKE ?= make

release-build:
	@$(known_release)
	@git -C $(CURDIR) cat-file -e '$(RELEASE_COMMIT)^{commit}' 2> /dev/null \
		|| { echo "rebuild: commit $(RELEASE_COMMIT) of release $(RELEASE) is not in this repository's history (a shallow clone, or no repository), so it cannot be rebuilt here"; exit 1; }
	@rm -rf $(REBUILD_DIR)
	@mkdir -p $(RELEASE_TREE) $(REBUILD_DIR)/shared/lock/signoff
	@git -C $(CURDIR) archive -o $(REBUILD_DIR)/source.tar $(RELEASE_COMMIT) && tar -xf $(REBUILD_DIR)/source.tar -C $(RELEASE_TREE)
	@rm $(REBUILD_DIR)/source.tar
	@cp signoff/$(TOP).limits.toml $(REBUILD_DIR)/shared/lock/signoff/
	@echo "rebuild: release $(RELEASE), make $(RELEASE_TARGET) at $(RELEASE_COMMIT) in $(RELEASE_TREE), $(REBUILD_DIR)/make.log"
	@cd $(RELEASE_TREE) && $(RELEASE_ENV) $(RELEASE_MAKE) $(RELEASE_TARGET) > $(abspath $(REBUILD_DIR))/make.log 2>&1 \
		|| { tail -20 $(abspath $(REBUILD_DIR))/make.log; echo "rebuild: make $(RELEASE_TARGET) failed"; exit 1; }

rebuild-release: release-build
	@$(MAKE) --no-print-directory compare-release

# RELEASE_BUILD may name another build of the release, such as its release run's
DIGEST_OUT ?= $(REBUILD_DIR)/$(RELEASE).digests

compare-release:
	@$(known_release)
	@test -f $(RELEASE_BUILD)/$(RELEASE_LAYOUT)/final.gds && test -f $(RELEASE_BUILD)/$(RELEASE_LAYOUT)/final.def \
		|| { echo "digest: FAIL, no final.gds and final.def in $(RELEASE_BUILD)/$(RELEASE_LAYOUT)"; exit 1; }
	@mkdir -p $(dir $(DIGEST_OUT))
	@$(PYTHON_EXE) scripts/layout_digest.py $(RELEASE_BUILD)/$(RELEASE_LAYOUT)/final.gds --def $(RELEASE_BUILD)/$(RELEASE_LAYOUT)/final.def \
		--names $(LAYER_NAMES) --out $(DIGEST_OUT) --compare releases/$(RELEASE).digests

# the digests of a new release, from a rebuild of its commit
release-digests: release-build
	@cd $(RELEASE_TREE) && $(PYTHON_EXE) $(CURDIR)/scripts/layout_digest.py build/$(RELEASE_LAYOUT)/final.gds \
		--def build/$(RELEASE_LAYOUT)/final.def --names $(LAYER_NAMES) --out $(CURDIR)/releases/$(RELEASE).digests \
		--note "release $(RELEASE), built by make $(RELEASE_TARGET) in a clean extract of commit $(RELEASE_COMMIT) (make release-digests)"

# the release's layout with one cell moved, beside its own DEF
MOVED_BUILD := $(REBUILD_DIR)/moved

check-release-digests-bad:
	@$(known_release)
	@rm -rf $(MOVED_BUILD) && mkdir -p $(MOVED_BUILD)/$(RELEASE_LAYOUT)
	@$(PYTHON_EXE) scripts/gds_edit.py $(RELEASE_BUILD)/$(RELEASE_LAYOUT)/final.gds $(MOVED_BUILD)/$(RELEASE_LAYOUT)/final.gds --move $(MOVED_CELL)
	@ln -s $(abspath $(RELEASE_BUILD)/$(RELEASE_LAYOUT)/final.def) $(MOVED_BUILD)/$(RELEASE_LAYOUT)/final.def
	@$(MAKE) --no-print-directory compare-release RELEASE_BUILD=$(MOVED_BUILD) DIGEST_OUT=$(MOVED_BUILD)/moved.digests \
		> $(MOVED_BUILD)/compare.log 2>&1; \
	grep '^digest: FAIL' $(MOVED_BUILD)/compare.log; \
	failed=$$(grep '^digest: FAIL, .* differ from releases/$(RELEASE).digests: ' $(MOVED_BUILD)/compare.log); \
	echo "$$failed" | grep -q ' Activ\.drawing' && echo "$$failed" | grep -q ' GatPoly\.drawing' \
		|| { echo "release digests: the check did not reject the $(RELEASE) layout with one cell moved"; exit 1; }; \
	echo "release digests: rejected the $(RELEASE) layout with one cell moved, see $(MOVED_BUILD)/compare.log"

# The built abstract against the frozen outline and the pin plan: its size and outline on the overlap
# layer are the L, its obstructions cover the L on every layer that release 1.4's abstract obstructs, and
# every signal pin stands as check-pins requires. Pins, outline and obstructions against the routed
# layout are check-abstract's.
BUILT_LEF ?= $(BUILD)/views/$(TOP).lef
LEF_WORK := $(BUILD)/checks/lef

check-release-lef: $(BUILT_LEF)
	@$(PYTHON_EXE) scripts/check_pins.py --lef $(BUILT_LEF) $(PIN_PLAN)

# the same two copies as check-pins-bad, of the built abstract
check-release-lef-bad: $(BUILT_LEF)
	@mkdir -p $(LEF_WORK)
	@awk -v pin=$(MOVED_PIN) -v CONVFMT=%.3f -v OFMT=%.3f '$$1 == "PIN" { name = $$2 } $$1 == "END" && $$2 == name { name = "" } \
		name == pin && $$1 == "RECT" { $$2 += 0.2; $$4 += 0.2; print "        " $$0; next } { print }' $(BUILT_LEF) > $(LEF_WORK)/moved.lef
	@awk -v first=$(MOVED_PIN) -v second=$(NEIGHBOUR_PIN) '$$1 == "PIN" { name = $$2 } $$1 == "END" && $$2 == name { name = "" } \
		$$1 == "RECT" && (name == first || name == second) { if (NR == FNR) { rect[name] = $$0; next } print rect[name == first ? second : first]; next } \
		NR == FNR { next } { print }' $(BUILT_LEF) $(BUILT_LEF) > $(LEF_WORK)/swapped.lef
	@$(call rejected_pins,$(LEF_WORK),lef)

# clock arrival at every register, one corner a session at sign-off's RC corners, against release 1.4's
CLOCK_DIR := $(BUILD)/checks/clock
ARRIVAL_DATABASE ?= $(LAYOUT_DIR)/final.odb
ARRIVAL_SPEF_slow ?= $(BUILD)/views/$(TOP)_max.spef
ARRIVAL_SPEF_fast ?= $(BUILD)/views/$(TOP)_min.spef
ARRIVAL_REFERENCE := releases/1.4

# The downconverter was timed against 1.4's capture of its stream, so the s_axis registers alone are
# judged. The other interfaces and each clock's figures over all its port registers are printed.
ARRIVAL_LIMITS := --judged s_axis --mean-limit-ps 25 --extremes-limit-ps 50

clock-arrival: $(CLOCK_DIR)/clock_arrival_slow.txt $(CLOCK_DIR)/clock_arrival_fast.txt

define clock_arrival
$(CLOCK_DIR)/clock_arrival_$(1).txt: $(ARRIVAL_DATABASE) $(ARRIVAL_SPEF_$(1)) scripts/clock_arrival.tcl constraints/func.sdc
	@mkdir -p $$(@D)
	@DATABASE=$(ARRIVAL_DATABASE) PARASITICS=$(ARRIVAL_SPEF_$(1)) ARRIVAL_CORNER=$(1) ARRIVAL_OUT=$$@ \
		$(QUERY) scripts/clock_arrival.tcl > $$(@D)/clock_arrival_$(1).log 2>&1 || { tail -5 $$(@D)/clock_arrival_$(1).log; exit 1; }
	@sed -n 's/^# \(.*port registers.*\)/$(1): \1/p' $$@
endef
$(foreach corner,slow fast,$(eval $(call clock_arrival,$(corner))))

check-clock-arrival: clock-arrival scripts/compare_clock_arrival.py
	@$(PYTHON_EXE) scripts/compare_clock_arrival.py --reference $(ARRIVAL_REFERENCE) --new $(CLOCK_DIR) \
		$(ARRIVAL_LIMITS) > $(CLOCK_DIR)/compare.txt 2>&1; status=$$?; cat $(CLOCK_DIR)/compare.txt; exit $$status

# The reference with every s_axis arrival 30 ps later must fail on the mean alone, and with only the
# latest s_axis register 60 ps later on the latest alone, both at slow and fast. The summary lines
# are dropped from these files because they would no longer match the registers.
BAD_ARRIVAL_DIR := $(CLOCK_DIR)/bad

check-clock-arrival-bad:
	@rm -rf $(BAD_ARRIVAL_DIR) && mkdir -p $(BAD_ARRIVAL_DIR)/later $(BAD_ARRIVAL_DIR)/latest
	@for corner in slow fast; do \
		reference=$(ARRIVAL_REFERENCE)/clock_arrival_$$corner.txt; \
		awk '/ port registers: / { next } /^#/ { print; next } $$4 ~ /s_axis/ { $$3 = sprintf("%.6f", $$3 + 0.030) } { print }' \
			$$reference > $(BAD_ARRIVAL_DIR)/later/clock_arrival_$$corner.txt || exit 1; \
		awk 'NR == FNR { if (!/^#/ && $$4 ~ /s_axis/ && (pin == "" || $$3 + 0 > latest)) { latest = $$3 + 0; pin = $$1 " " $$2 }; next } \
			/ port registers: / { next } /^#/ { print; next } $$1 " " $$2 == pin { $$3 = sprintf("%.6f", $$3 + 0.060) } { print }' \
			$$reference $$reference > $(BAD_ARRIVAL_DIR)/latest/clock_arrival_$$corner.txt || exit 1; \
	done
	@for case in later latest; do \
		$(PYTHON_EXE) scripts/compare_clock_arrival.py --reference $(ARRIVAL_REFERENCE) --new $(BAD_ARRIVAL_DIR)/$$case \
			$(ARRIVAL_LIMITS) > $(BAD_ARRIVAL_DIR)/$$case.log 2>&1; \
		grep '^clock arrival: ' $(BAD_ARRIVAL_DIR)/$$case.log; \
	done; \
	grep -qx 'clock arrival: FAIL, slow clk s_axis mean moved by +30.0 ps; fast clk s_axis mean moved by +30.0 ps' \
		$(BAD_ARRIVAL_DIR)/later.log || { echo "clock arrival: the check did not reject every s_axis arrival 30 ps later on the mean alone"; exit 1; }; \
	grep -qx 'clock arrival: FAIL, slow clk s_axis latest moved by +60.0 ps; fast clk s_axis latest moved by +60.0 ps' \
		$(BAD_ARRIVAL_DIR)/latest.log || { echo "clock arrival: the check did not reject the latest s_axis register 60 ps later on the latest alone"; exit 1; }; \
	echo "clock arrival: rejected every s_axis arrival 30 ps later and the latest s_axis register 60 ps later, see $(BAD_ARRIVAL_DIR)"

# The reference of a release, from a build of it that holds its views (its release run's, or a rebuild
# after its views target). A link names that build build/, as the release's own tree does.
ARRIVAL_WORK := $(REBUILD_DIR)/clock

release-clock-arrival:
	@$(known_release)
	@rm -rf $(ARRIVAL_WORK) && mkdir -p $(ARRIVAL_WORK) releases/$(RELEASE)
	@ln -s $(abspath $(RELEASE_BUILD)) $(ARRIVAL_WORK)/build
	@for corner in slow fast; do \
		case $$corner in slow) spef=$(TOP)_max.spef ;; fast) spef=$(TOP)_min.spef ;; esac; \
		log=$(ARRIVAL_WORK)/clock_arrival_$$corner.log; \
		(cd $(ARRIVAL_WORK) && DATABASE=build/$(RELEASE_LAYOUT)/final.odb PARASITICS=build/$(RELEASE_VIEWS)/$$spef \
			ARRIVAL_CORNER=$$corner ARRIVAL_SDC=$(CURDIR)/constraints/func.sdc ARRIVAL_OUT=$(CURDIR)/releases/$(RELEASE)/clock_arrival_$$corner.txt \
			ARRIVAL_NOTE="release $(RELEASE) at commit $(RELEASE_COMMIT)" $(QUERY) $(CURDIR)/scripts/clock_arrival.tcl) > $$log 2>&1 \
			|| { tail -5 $$log; exit 1; }; \
		sed -n "s/^# \(.*port registers.*\)/$$corner: \1/p" releases/$(RELEASE)/clock_arrival_$$corner.txt; \
	done
