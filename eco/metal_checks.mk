# Checks of the metal-only revision against the released base
# Paths stay relative, so that a fault run in a copy of the project reads
# the copy's build.

BASE_GDS ?= build/flow/final/lsl.gds
BASE_DEF ?= build/flow/final/lsl.def
BASE_DIGEST ?= runs/base_layout_digest.txt
METAL_FINAL ?= build/metal/final
MASK_LIST ?= build/metal/mask_list.txt

.PHONY: base-digest base-digest-record metal-mask-list metal-own-checks

# The rebuilt base must be the released one: every GDS layer and every
# cell's place as recorded at the release
base-digest:
	$(PYTHON_EXE) scripts/layout_digest.py check $(BASE_GDS) $(BASE_DEF) $(BASE_DIGEST)

# Only for a base that is released anew. The file is committed.
base-digest-record:
	$(PYTHON_EXE) scripts/layout_digest.py record $(BASE_GDS) $(BASE_DEF) $(BASE_DIGEST)

# Layers in which the revision's GDS differs from the base's, which must
# all be M1 to M4 or V1 to V3
metal-mask-list:
	mkdir -p $(dir $(MASK_LIST))
	$(PYTHON_EXE) scripts/mask_list.py $(BASE_GDS) $(METAL_FINAL)/lsl.gds $(MASK_LIST)

# Scan shift and four-state reset on the revision's routed netlist, with
# its own ID and CONTROL reset values, and its macros against the base's
metal-own-checks:
	OWN_DIR=build/metal/own RESET_ID=4C534C02 RESET_CONTROL=1 \
		FREEZE_BASE=$(BASE_DEF) FREEZE_DEF=$(METAL_FINAL)/lsl.def \
		bash scripts/run_own_checks.sh $(METAL_FINAL)/lsl.v
