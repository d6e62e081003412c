# lsl build: synthesis, layout and the checks of the placed design

SHELL := /bin/bash
FEATHER_ROWS ?= 5
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SCRIPTS := $(wildcard flow/*.tcl flow/config.mk)
PLACED = $(RESULTS)/3_place.def

include tools/flow.mk
include tools/sim.mk

.PHONY: synth floorplan place ci-flow check-constraints check-floorplan equivalence early picture ci

synth: $(SYNTH_DIR)/lsl.v

floorplan: $(RESULTS)/2_floorplan.odb

place: $(PLACED)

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

ci: ci-flow equivalence early
	signoff run signoff/lsl.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench
