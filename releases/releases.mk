# digests of the released layouts, and the masks of release 1.2

LAYER_NAMES := $(PLATFORM_DIR)/sg13g2.lyp
DIGEST_DIR := $(BUILD)/checks/digests
RELEASE_BUILDS := $(BUILD)/releases
MOVED_CELL := sg13g2_nand2_1

.PHONY: release-digests check-release-digests check-release-digests-bad version-masks version-masks-bad

# Each release is built in a clean clone of its commit, so that the digests stand for the released layout
# and not for what this checkout's scripts would make of it today.
RELEASES := 1.0,32697fa,gds,layout 1.1,06c1e90,eco,eco/layout

release-digests:
	@for release in $(RELEASES); do \
		set -- $$(echo $$release | tr , ' '); clone=$(RELEASE_BUILDS)/$$1; \
		rm -rf $$clone; \
		git clone -q $(CURDIR) $$clone && git -C $$clone checkout -q $$2 || exit 1; \
		echo "release $$1: make $$3 at $$2, $$clone.log"; \
		$(MAKE) -C $$clone $$3 > $$clone.log 2>&1 || { tail -20 $$clone.log; exit 1; }; \
		(cd $$clone && $(PYTHON_EXE) $(CURDIR)/scripts/layout_digest.py build/$$4/final.gds --def build/$$4/final.def \
			--names $(LAYER_NAMES) --note "release $$1, built by make $$3 in a clean clone of commit $$2 (make release-digests)" \
			--out $(CURDIR)/releases/$$1.digests) || exit 1; \
	done

# this checkout's rebuilds against the committed digests
check-release-digests: $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.gds
	@mkdir -p $(DIGEST_DIR)
	@status=0; \
	for release in 1.0,$(LAYOUT_DIR) 1.1,$(ECO_LAYOUT_DIR); do \
		set -- $$(echo $$release | tr , ' '); \
		$(PYTHON_EXE) scripts/layout_digest.py $$2/final.gds --def $$2/final.def --names $(LAYER_NAMES) \
			--out $(DIGEST_DIR)/$$1.digests --compare releases/$$1.digests || status=1; \
	done; \
	exit $$status

check-release-digests-bad: $(ECO_LAYOUT_DIR)/final.gds
	@mkdir -p $(DIGEST_DIR)
	@$(PYTHON_EXE) scripts/gds_edit.py $< $(DIGEST_DIR)/moved.gds --move $(MOVED_CELL)
	@$(PYTHON_EXE) scripts/layout_digest.py $(DIGEST_DIR)/moved.gds --def $(ECO_LAYOUT_DIR)/final.def --names $(LAYER_NAMES) \
		--out $(DIGEST_DIR)/moved.digests --compare releases/1.1.digests > $(DIGEST_DIR)/moved.log 2>&1; \
	grep '^digest: FAIL' $(DIGEST_DIR)/moved.log; \
	failed=$$(grep '^digest: FAIL, .* differ from releases/1.1.digests: ' $(DIGEST_DIR)/moved.log); \
	echo "$$failed" | grep -q ' Activ\.drawing' && echo "$$failed" | grep -q ' GatPoly\.drawing' \
		|| { echo "release digests: the check did not reject the 1.1 layout with one cell moved"; exit 1; }; \
	echo "release digests: rejected the 1.1 layout with one cell moved, see $(DIGEST_DIR)/moved.log"

# the masks of 1.2 from a per-layer XOR against 1.1
VERSION_GDS ?= $(BUILD)/version/layout/final.gds
VERSION_CHECKS_DIR ?= $(BUILD)/version/checks
MASK_PLAN := Metal1 Metal2 Metal3 Via1 Via2
MASK_XOR := $(PYTHON_EXE) scripts/mask_xor.py --plan $(MASK_PLAN) --names $(LAYER_NAMES) --threads 4

version-masks: $(ECO_LAYOUT_DIR)/final.gds $(VERSION_GDS)
	@mkdir -p $(VERSION_CHECKS_DIR)
	@$(MASK_XOR) $^ --report $(VERSION_CHECKS_DIR)/masks.txt

# Until 1.2 has a layout, the moved cell goes into a copy of 1.1's.
version-masks-bad: $(ECO_LAYOUT_DIR)/final.gds
	@mkdir -p $(VERSION_CHECKS_DIR)
	@source=$(VERSION_GDS); test -f $$source || source=$<; \
	$(PYTHON_EXE) scripts/gds_edit.py $$source $(VERSION_CHECKS_DIR)/moved.gds --move $(MOVED_CELL) || exit 1; \
	$(MASK_XOR) $< $(VERSION_CHECKS_DIR)/moved.gds --report $(VERSION_CHECKS_DIR)/masks_moved.txt \
		> $(VERSION_CHECKS_DIR)/masks_moved.log 2>&1; \
	failed=$$(grep '^masks: FAIL, changed outside the plan: ' $(VERSION_CHECKS_DIR)/masks_moved.log); \
	echo "$$failed"; \
	echo "$$failed" | grep -qw Activ && echo "$$failed" | grep -qw GatPoly \
		|| { echo "mask list: the check did not reject $$source with one cell moved"; exit 1; }; \
	echo "mask list: rejected $$source with one cell moved, see $(VERSION_CHECKS_DIR)/masks_moved.txt"
