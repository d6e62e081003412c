# lsl build: synthesis, layout and the checks of the placed design

SHELL := /bin/bash
# Installed locations of the layout flow, the kits and the kits' Python, where
# the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
FEATHER_ROWS ?= 5
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LATE_SCRIPTS := flow/cts_pre.tcl flow/cts_post.tcl flow/route_post.tcl flow/final_pre.tcl
FLOW_SCRIPTS := $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl flow/config.mk))
PLACED = $(RESULTS)/3_place.def

include tools/flow.mk
include tools/sim.mk
include eco/eco.mk

.PHONY: handoff synth floorplan place cts grt route final gds signoff signoff-scripts ci-flow check-constraints check-floorplan equivalence early picture ci

synth: $(SYNTH_DIR)/lsl.v

floorplan: $(RESULTS)/2_floorplan.odb

place: $(PLACED)

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# Hand-off copies of the layout, where the sign-off configuration reads them
FINAL = build/flow/final
final: $(FINAL)/lsl.def

$(FINAL)/lsl.def: $(RESULTS)/6_final.def
	mkdir -p $(FINAL)
	cp $< $@
	cp $(RESULTS)/6_final.v $(FINAL)/lsl.v
	cp $(RESULTS)/6_final.sdc $(FINAL)/lsl.sdc

gds: $(FINAL)/lsl.gds

$(FINAL)/lsl.gds: $(RESULTS)/6_final.gds $(FINAL)/lsl.def
	cp $< $@

# Synthesis through global and detailed placement, then the checks of the placed design
ci-flow: place check-constraints check-floorplan

check-constraints: $(PLACED)
	for mode in func shift; do \
		DEF=$(PLACED) SDC=constraints/lsl_$$mode.sdc openroad -exit -no_splash scripts/check_constraints.tcl \
			> build/flow/check_constraints_$$mode.log 2>&1; status=$$?; \
		grep -E "^(FAIL|PASS|Error)|^  " build/flow/check_constraints_$$mode.log | head -40; \
		[ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(PLACED)
	DEF=$(PLACED) CONFIG=flow/config.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
		> build/flow/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Core|SLVT|Scan chain)" build/flow/check_floorplan.log; exit $$status

equivalence: equivalence-run

early: $(PLACED)
	signoff run signoff/lsl.toml --early $(PLACED) --out build/signoff-early

picture: $(PLACED)
	DEF=$(PLACED) PNG=build/flow/placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > build/flow/picture.log 2>&1

# Whole sign-off from a clean checkout: the layout to GDS, every check of the
# sign-off configuration, then the project's own checks. Both always run.
signoff: gds
	signoff run signoff/lsl.toml --out build/signoff-full; status=$$?; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# The project's own checks on the routed netlist
signoff-scripts: $(FINAL)/lsl.def
	@if [ -f scripts/run_own_checks.sh ]; then OWN_DIR=build/own-signoff bash scripts/run_own_checks.sh $(FINAL)/lsl.v; \
	else echo "FAIL scripts/run_own_checks.sh is missing, so the scan and four-state checks did not run"; exit 1; fi

ci: ci-flow equivalence early
	signoff run signoff/lsl.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench
