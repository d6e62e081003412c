# Compact derivative lsl_compact: the released netlist laid out by the base's
# flow rules in a smaller outline, in a build folder of its own. Included
# from the Makefile after the flow, simulator, border, grade and low-power
# includes.

COMPACT_DIR := $(CURDIR)/build/compact
COMPACT_FINAL := build/compact/final

# The base's rules with the derivative's folder and settings. Synthesis is
# the base's own (build/flow/synth), so the derivative's netlist is release
# 1.12's.
COMPACT_FLOW = $(MAKE) --no-print-directory \
	FLOW_BUILD=$(COMPACT_DIR)/flow \
	SYNTH_DIR=$(CURDIR)/build/flow/synth \
	FLOW_CONFIG=flow/compact.mk \
	FLOW_EXTRA_SCRIPTS="flow/compact.mk" \
	CTS_SCRIPTS="flow/cts_pre.tcl flow/cts_post.tcl flow/compact_cts_post.tcl" \
	FINAL=$(COMPACT_FINAL) \
	EQ_BUILD=$(COMPACT_DIR)/equiv \
	SIGNOFF_CONFIG=signoff/lsl_compact.toml \
	EARLY_OUT=build/signoff-compact-early

.PHONY: compact-own-checks compact-regions compact-maps compact-picture compact-netlist compact-check-final

# Every stage and check of the base for the derivative: make compact-place,
# compact-gds, compact-ci-flow, compact-equivalence, compact-early and so on
compact-%:
	@echo "make $* for lsl_compact in build/compact"
	@$(COMPACT_FLOW) $*

# Scan shift and four-state reset on the derivative's routed netlist
compact-own-checks: compact-gds
	OWN_DIR=$(COMPACT_DIR)/own bash scripts/run_own_checks.sh $(COMPACT_FINAL)/lsl.v

# Row and cell area by region, and the spare groups' places, of the base's
# and the derivative's placed and routed layouts
COMPACT_PLACED := $(COMPACT_DIR)/flow/orfs/results/asap7/lsl/base/3_place.def
BASE_PLACED := $(CURDIR)/build/flow/orfs/results/asap7/lsl/base/3_place.def
COMPACT_DROP ?=
compact-regions: compact-place compact-final place final
	mkdir -p $(COMPACT_DIR)/regions
	for pair in base_placed:$(BASE_PLACED) base_routed:build/flow/final/lsl.def \
			compact_placed:$(COMPACT_PLACED) compact_routed:$(COMPACT_FINAL)/lsl.def; do \
		name=$${pair%%:*}; \
		drop=""; [ -n "$(COMPACT_DROP)" ] && [ $$name = compact_routed ] && drop="$(COMPACT_DROP)/VDD.voltage.csv $(COMPACT_DROP)/VSS.voltage.csv"; \
		DEF=$${pair#*:} DROP="$$drop" openroad -exit -no_splash scripts/region_density.tcl > $(COMPACT_DIR)/regions/$$name.log 2>&1 \
			|| { tail -5 $(COMPACT_DIR)/regions/$$name.log; exit 1; }; \
		echo "== $$name"; sed -n '/^Core/,$$p' $(COMPACT_DIR)/regions/$$name.log; \
		grep -q '^total' $(COMPACT_DIR)/regions/$$name.log || exit 1; \
	done
	for pair in base:build/flow/final/lsl.def compact:$(COMPACT_FINAL)/lsl.def; do \
		name=$${pair%%:*}; \
		DEF=$${pair#*:} openroad -exit -no_splash scripts/spare_places.tcl > $(COMPACT_DIR)/regions/spares_$$name.log 2>&1 \
			|| { tail -5 $(COMPACT_DIR)/regions/spares_$$name.log; exit 1; }; \
		echo "== spares, $$name"; sed -n '/^group/,$$p' $(COMPACT_DIR)/regions/spares_$$name.log; \
	done

# Density and congestion maps of both placed layouts, and the picture of the
# derivative's routed layout
compact-maps: compact-place place
	mkdir -p $(COMPACT_DIR)/maps
	for pair in base:$(BASE_PLACED) compact:$(COMPACT_PLACED); do \
		QT_QPA_PLATFORM=offscreen DEF=$${pair#*:} OUT=$(COMPACT_DIR)/maps/$${pair%%:*} \
			openroad -threads 4 -exit -no_splash scripts/heat_maps.tcl > $(COMPACT_DIR)/maps/$${pair%%:*}.log 2>&1 \
			|| { tail -5 $(COMPACT_DIR)/maps/$${pair%%:*}.log; exit 1; }; \
	done

compact-picture: compact-final
	mkdir -p $(COMPACT_DIR)/picture
	QT_QPA_PLATFORM=offscreen DEF=$(COMPACT_FINAL)/lsl.def PNG=$(COMPACT_DIR)/picture/lsl_compact_layout.png \
		openroad -threads 4 -exit -no_splash scripts/layout_picture.tcl > $(COMPACT_DIR)/picture/picture.log 2>&1 \
		|| (tail -20 $(COMPACT_DIR)/picture/picture.log; exit 1)

# The derivative's synthesis is the base's, whose netlist must be release 1.12's
compact-netlist: build/flow/synth/lsl.v
	grep -qx 'synth = "build/flow/synth/lsl.v"' signoff/lsl_compact.toml
	grep ' build/flow/synth/lsl.v$$' runs/release_1.12.sha256 | sha256sum -c

# Floorplan check of the routed layout, with fill and decap left out
compact-check-final: compact-final
	DEF=$(COMPACT_FINAL)/lsl.def CONFIG=flow/compact.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(COMPACT_DIR)/check_floorplan_final.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Core|SLVT)" $(COMPACT_DIR)/check_floorplan_final.log; exit $$status
