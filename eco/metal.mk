# Metal-only revision lsl_metal: patched copies of the sources, their bench
# cases and bench runs
# Included from the Makefile after the flow and simulator includes.

METAL_DIR := $(CURDIR)/build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_OUT := $(METAL_DIR)/final
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=", 1)[1] for a in json.load(open("designs/lsl_metal.json"))["bench"]["plusargs"]))')

.PHONY: metal-rtl metal-bench metal-equivalence metal-equivalence-fault

# Copies of the sources with the patches applied, and the bench cases of
# the patched model. The patches must fit the released sources exactly: an
# offset or fuzz fails.
metal-rtl: $(METAL_SRC)/.patched

$(METAL_SRC)/.patched: eco/metal.patch eco/metal_bench.patch $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.v model/*.py)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb model tests $(METAL_SRC)/
	cd $(METAL_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/metal.patch > $(METAL_DIR)/patch.log
	cd $(METAL_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/metal_bench.patch >> $(METAL_DIR)/patch.log
	cat $(METAL_DIR)/patch.log
	! grep -E "offset|fuzz" $(METAL_DIR)/patch.log
	cd $(METAL_SRC)/model && python3 lsl_cases.py > $(METAL_DIR)/cases.log && python3 lsl_phase_cases.py >> $(METAL_DIR)/cases.log
	grep -E "^startup" $(METAL_DIR)/cases.log
	touch $@

# Every base run and the start-up run, on the patched RTL
metal-bench: $(METAL_SRC)/.patched
	mkdir -p $(METAL_DIR)/bench
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f $(CURDIR)/tools/sim.mk bench BENCH_TOP=$(BENCH_TOP) \
		BENCH_DIR=$(METAL_DIR)/bench BENCH_TESTS="$(METAL_TESTS)" BENCH_RTL="$(RTL_FILES)" BENCH_FILES="$(BENCH_FILES)"

include tools/metal.mk
