# Border change: patched copies, their bench, the layout ECO and its equivalence
# Included from the Makefile after the flow and simulator includes.

ECO_DIR := $(CURDIR)/build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_OUT := $(ECO_DIR)/final
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BASE ?= $(RESULTS)/6_final.odb
ECO_THREADS ?= 4
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(ECO_LIB_DIR)/$(macro).lib)
ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=", 1)[1] for a in json.load(open("designs/lsl_eco.json"))["bench"]["plusargs"]))')

.PHONY: eco-rtl eco-bench eco eco-equivalence eco-equivalence-fault eco-own-checks eco-signoff eco-timing

# Copies of the sources with the patches applied, and the bench cases of
# the patched model. The patches must fit the released sources exactly: an
# offset or fuzz fails.
eco-rtl: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: eco/border.patch eco/bench.patch $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.py)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/border.patch > $(ECO_DIR)/patch.log
	cd $(ECO_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch >> $(ECO_DIR)/patch.log
	cat $(ECO_DIR)/patch.log
	! grep -E "offset|fuzz" $(ECO_DIR)/patch.log
	cd $(ECO_SRC)/model && python3 lsl_cases.py --border > $(ECO_DIR)/cases.log \
		&& python3 lsl_recovery_cases.py --border >> $(ECO_DIR)/cases.log
	touch $@

# Every base run and the border run, on the patched RTL
eco-bench: $(ECO_SRC)/.patched
	mkdir -p $(ECO_DIR)/bench
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/sim.mk bench BENCH_TOP=$(BENCH_TOP) \
		BENCH_DIR=$(ECO_DIR)/bench BENCH_TESTS="$(ECO_TESTS)" BENCH_RTL="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)"

# Netlists as JSON, with the cells as black boxes
$(ECO_DIR)/analysis/%.json: $(ECO_DIR)/analysis/%.v
	yosys -q -p "$(foreach lib,$(ECO_LIBS),read_liberty -lib $(lib);) read_verilog $<; hierarchy -top lsl; write_json $@" \
		> $@.log 2>&1 || (cat $@.log; exit 1)

$(ECO_DIR)/analysis/new.v: $(ECO_DIR)/synth/lsl.v
	mkdir -p $(@D)
	cp $< $@

# Cones of the changed registers and macro pins, as a patch for the layout
$(ECO_DIR)/analysis/patch.tcl: eco/cone_patch.py $(ECO_DIR)/analysis/base.json $(ECO_DIR)/analysis/new.json
	python3 eco/cone_patch.py $(ECO_DIR)/analysis/base.json $(ECO_DIR)/analysis/new.json $@ \
		--liberty $(ECO_LIBS) > $(ECO_DIR)/analysis/cone.log || (cat $(ECO_DIR)/analysis/cone.log; exit 1)
	head -1 $(ECO_DIR)/analysis/cone.log

eco: $(ECO_OUT)/lsl.def $(ECO_OUT)/lsl.gds

eco-equivalence: eco-equivalence-run

# The project's scan shift and four-state reset checks on the ECO netlist
eco-own-checks: $(ECO_OUT)/lsl.def
	OWN_DIR=$(ECO_DIR)/own FREEZE_BASE=build/flow/final/lsl.def FREEZE_DEF=$(ECO_OUT)/lsl.def \
		bash scripts/run_own_checks.sh $(ECO_OUT)/lsl.v

# Sign-off of the ECO against the base's final layout
eco-signoff: eco-rtl eco build/flow/final/lsl.def
	signoff run signoff/lsl_eco.toml --out build/signoff-eco; status=$$?; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

include tools/eco.mk
