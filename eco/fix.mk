# Functional fixes lsl_fix: copies of the sources with the border change's
# patches and the fixes applied, and the layout ECO on the border change's
# routed database. Included from the Makefile after eco/eco.mk.

FIX_DIR := $(CURDIR)/build/fix
FIX_SRC := $(FIX_DIR)/src
FIX_OUT := $(FIX_DIR)/final
FIX_PATCHES ?= eco/fix.patch $(wildcard eco/fix_model.patch eco/fix_bench.patch)
FIX_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_fix.json"))["files"]))')
FIX_BASE ?= $(ECO_OUT)/lsl.odb
FIX_THREADS ?= 6

# Command that writes the revision's bench cases, run inside the copy after
# the patches. Until the fixed model writes its own, the border change's
# cases stand in.
FIX_CASES ?= cd model && python3 lsl_cases.py --border

.PHONY: fix-rtl fix fix-spares fix-equivalence fix-equivalence-fault fix-own-checks fix-picture \
	fix-timing fix-handoff fix-check-floorplan fix-check-constraints

# Copies of the sources with the border change's patches and then the
# fixes. Every patch must fit exactly: an offset or fuzz fails.
fix-rtl: $(FIX_SRC)/.patched

$(FIX_SRC)/.patched: eco/border.patch eco/bench.patch $(FIX_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.py)
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r rtl tb model tests $(FIX_SRC)/
	: > $(FIX_DIR)/patch.log
	for patch in eco/border.patch eco/bench.patch $(FIX_PATCHES); do \
		(cd $(FIX_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) >> $(FIX_DIR)/patch.log || exit 1; \
	done
	cat $(FIX_DIR)/patch.log
	! grep -E "offset|fuzz" $(FIX_DIR)/patch.log
	cd $(FIX_SRC) && $(FIX_CASES) > $(FIX_DIR)/cases.log
	cat $(FIX_DIR)/cases.log
	touch $@

# Netlists as JSON, with the cells as black boxes
$(FIX_DIR)/analysis/%.json: $(FIX_DIR)/analysis/%.v
	yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $<; hierarchy -top lsl; write_json $@" \
		> $@.log 2>&1 || (cat $@.log; exit 1)

# The border change's final netlist is the start
$(FIX_DIR)/analysis/base.v: $(ECO_OUT)/lsl.def
	mkdir -p $(@D)
	cp $(ECO_OUT)/lsl.v $@

$(FIX_DIR)/analysis/new.v: $(FIX_DIR)/synth/lsl.v
	mkdir -p $(@D)
	cp $< $@

# Cones of the changed registers and macro pins, as a patch for the layout.
# Logic that the border change built on spare gates is reused, and only the
# spares that it left free may take new gates.
$(FIX_DIR)/analysis/patch.tcl: eco/fix_cone_patch.py eco/cone_patch.py $(FIX_DIR)/analysis/free_spares.txt \
		$(FIX_DIR)/analysis/base.json $(FIX_DIR)/analysis/new.json
	python3 eco/fix_cone_patch.py $(FIX_DIR)/analysis/base.json $(FIX_DIR)/analysis/new.json $@ \
		--free-spares $(FIX_DIR)/analysis/free_spares.txt --liberty $(ECO_LIBS) \
		> $(FIX_DIR)/analysis/cone.log || (cat $(FIX_DIR)/analysis/cone.log; exit 1)
	cat $(FIX_DIR)/analysis/cone.log

fix-spares: $(FIX_DIR)/analysis/free_spares.txt

fix: $(FIX_OUT)/lsl.def $(FIX_OUT)/lsl.gds

fix-equivalence: fix-equivalence-run

# Scan shift and four-state reset on the revision's routed netlist, with its
# own ID and CONTROL reset values, and its macros against the border change's
fix-own-checks: $(FIX_OUT)/lsl.def
	OWN_DIR=build/fix/own RESET_ID=4C534C03 RESET_CONTROL=1 \
		FREEZE_BASE=build/eco/final/lsl.def FREEZE_DEF=build/fix/final/lsl.def \
		bash scripts/run_own_checks.sh build/fix/final/lsl.v

# Floorplan and constraint checks of the revision's layout, with the base's
# rules, as for the metal revision
fix-check-floorplan: $(FIX_OUT)/lsl.def
	mkdir -p $(FIX_DIR)/checks
	DEF=$< CONFIG=flow/config.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(FIX_DIR)/checks/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Core|SLVT|Scan chain)" $(FIX_DIR)/checks/check_floorplan.log; exit $$status

fix-check-constraints: $(FIX_OUT)/lsl.def
	mkdir -p $(FIX_DIR)/checks
	for pair in func:constraints/lsl_func.sdc shift:constraints/lsl_shift.sdc; do \
		mode=$${pair%%:*}; \
		DEF=$< SDC=$${pair#*:} openroad -exit -no_splash scripts/check_constraints.tcl \
			> $(FIX_DIR)/checks/check_constraints_$$mode.log 2>&1; status=$$?; \
		grep -E "^(FAIL|PASS|Error)|^  " $(FIX_DIR)/checks/check_constraints_$$mode.log | head -40; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Picture of the routed revision with the cells that the ECO added or
# changed drawn over it
fix-picture: $(FIX_OUT)/lsl.def
	mkdir -p $(FIX_DIR)/picture
	QT_QPA_PLATFORM=offscreen DEF=$< COUNTS=$(FIX_OUT)/eco_counts.txt PNG=$(FIX_DIR)/picture/lsl_fix_eco.png \
		openroad -threads 4 -exit -no_splash eco/fix_picture.tcl > $(FIX_DIR)/picture/picture.log 2>&1 \
		|| (tail -20 $(FIX_DIR)/picture/picture.log; exit 1)
	grep -E "^Drawn" $(FIX_DIR)/picture/picture.log
	cp $(FIX_DIR)/picture/lsl_fix_eco.png doc/lsl_fix_eco.png

include tools/fix.mk
