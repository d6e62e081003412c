# Seven-row feather derivative lsl_f7: copies of the released sources, model
# and bench with f7/rtl.patch, f7/model.patch and f7/bench.patch applied, the
# bench cases that the patched model writes, and the base's flow rules in a
# build folder of its own. Included from the Makefile after the flow and
# simulator includes.

F7_DIR := $(CURDIR)/build/f7
F7_SRC := $(F7_DIR)/src
F7_FINAL := build/f7/final
F7_PATCHES := f7/rtl.patch f7/model.patch f7/bench.patch
F7_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_f7.json"))["files"]))')
F7_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_f7.json"))["bench"]["files"]))')
# The locked bench reads tests/cases/NAME from where it runs, which for the
# sign-off is the project root, so the derivative's tests are paths into its
# copy; its own runs here take the names alone from inside the copy.
F7_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("/")[-1] for a in json.load(open("designs/lsl_f7.json"))["bench"]["plusargs"]))')

# The base's rules with the derivative's folder, sources and window height
F7_FLOW = $(MAKE) --no-print-directory \
	FLOW_BUILD=$(F7_DIR)/flow \
	FLOW_CONFIG=flow/f7.mk \
	FLOW_EXTRA_SCRIPTS="flow/f7.mk $(F7_SCRIPTS)" \
	FINAL=$(F7_FINAL) \
	EQ_BUILD=$(F7_DIR)/equiv \
	SIGNOFF_CONFIG=signoff/lsl_f7.toml \
	EARLY_OUT=build/signoff-f7-early \
	FEATHER_ROWS=7 \
	RTL_FILES="$(F7_RTL)"

.PHONY: f7-rtl f7-bench f7-own-checks f7-check-final f7-final-equivalence f7-maps f7-picture

# Copies of the released sources, model and bench with the patches applied,
# which must fit them exactly: an offset or fuzz fails. The patched model
# writes the derivative's cases into the copy's tests/cases. The copies are
# touched after the marker, so that they count as made by it.
f7-rtl: $(F7_SRC)/.patched

$(F7_SRC)/.patched: $(F7_PATCHES) $(wildcard rtl/*.v tb/*.sv tb/macros/*.v model/*.py)
	rm -rf $(F7_SRC) && mkdir -p $(F7_SRC)/tests/cases
	cp -r rtl tb model $(F7_SRC)/
	: > $(F7_DIR)/patch.log
	for patch in $(F7_PATCHES); do \
		(cd $(F7_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) >> $(F7_DIR)/patch.log || exit 1; \
	done
	cat $(F7_DIR)/patch.log
	! grep -E "offset|fuzz" $(F7_DIR)/patch.log
	cd $(F7_SRC)/model && python3 lsl_model.py --self-test > $(F7_DIR)/model.log && python3 lsl_cases.py > $(F7_DIR)/cases.log && python3 lsl_phase_cases.py >> $(F7_DIR)/cases.log \
		&& python3 lsl_recovery_cases.py >> $(F7_DIR)/cases.log
	head -1 $(F7_DIR)/model.log
	cat $(F7_DIR)/cases.log
	! grep -q "note:" $(F7_DIR)/cases.log
	touch $@
	touch $(F7_SRC)/rtl/*.v

$(F7_RTL) $(F7_BENCH_FILES): $(F7_SRC)/.patched

# Every stage and check of the base for the derivative: make f7-place,
# f7-gds, f7-ci-flow, f7-equivalence, f7-early and so on
f7-%: $(F7_SRC)/.patched
	@echo "make $* for lsl_f7 in build/f7"
	@$(F7_FLOW) $*

# Every bench run of the derivative, on its patched RTL, bench and cases
f7-bench: $(F7_SRC)/.patched
	mkdir -p $(F7_DIR)/bench
	$(MAKE) --no-print-directory -C $(F7_SRC) -f $(CURDIR)/tools/sim.mk bench BENCH_TOP=$(BENCH_TOP) \
		BENCH_DIR=$(F7_DIR)/bench BENCH_TESTS="$(F7_TESTS)" BENCH_RTL="$(RTL_FILES)" \
		BENCH_FILES="$(patsubst build/f7/src/%,%,$(F7_BENCH_FILES))"

# Scan shift and four-state reset on the derivative's routed netlist, and
# its macros against the base's final layout
f7-own-checks: f7-gds
	OWN_DIR=$(F7_DIR)/own FREEZE_BASE=build/flow/final/lsl.def FREEZE_DEF=$(F7_FINAL)/lsl.def \
		bash scripts/run_own_checks.sh $(F7_FINAL)/lsl.v

# Floorplan check of the routed layout, with fill and decap left out
f7-check-final: f7-gds
	DEF=$(F7_FINAL)/lsl.def CONFIG=flow/f7.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(F7_DIR)/check_floorplan_final.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Core|SLVT)" $(F7_DIR)/check_floorplan_final.log; exit $$status

# Equivalence of the routed netlist with the derivative's patched RTL, and
# the same job on a faulted copy, which must be found unequal
F7_FINAL_NETLIST := $(F7_DIR)/flow/orfs/results/asap7/lsl/base/6_final_func.v
f7-final-equivalence: f7-gds
	$(F7_FLOW) equivalence-run equivalence-fault EQ_NETLIST=$(F7_FINAL_NETLIST) EQ_NAME=final

# Density and congestion maps of the base's and the derivative's placed
# layouts, and the picture of the derivative's routed layout
F7_PLACED := $(F7_DIR)/flow/orfs/results/asap7/lsl/base/3_place.def
f7-maps: f7-place place
	mkdir -p $(F7_DIR)/maps
	for pair in base:$(PLACED) f7:$(F7_PLACED); do \
		QT_QPA_PLATFORM=offscreen DEF=$${pair#*:} OUT=$(F7_DIR)/maps/$${pair%%:*} \
			openroad -threads 4 -exit -no_splash scripts/heat_maps.tcl > $(F7_DIR)/maps/$${pair%%:*}.log 2>&1 \
			|| { tail -5 $(F7_DIR)/maps/$${pair%%:*}.log; exit 1; }; \
	done

f7-picture: f7-gds
	mkdir -p $(F7_DIR)/picture
	QT_QPA_PLATFORM=offscreen DEF=$(F7_FINAL)/lsl.def PNG=$(F7_DIR)/picture/lsl_f7_layout.png \
		openroad -threads 4 -exit -no_splash scripts/layout_picture.tcl > $(F7_DIR)/picture/picture.log 2>&1 \
		|| (tail -20 $(F7_DIR)/picture/picture.log; exit 1)
	cp $(F7_DIR)/picture/lsl_f7_layout.png doc/lsl_f7_layout.png
