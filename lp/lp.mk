# Low-power revision lsl_lp: the released sources with the macro clock
# gates of lp/rtl.patch, synthesized and laid out by the base's flow rules
# in a build folder of its own. Included from the Makefile after the flow,
# simulator, border and grade includes.

LP_DIR := $(CURDIR)/build/lp
LP_SRC := $(LP_DIR)/src
LP_FINAL := build/lp/final
LP_BASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_lp.json"))["files"]))')
LP_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/lsl_lp.json"))["bench"]["plusargs"]))')

# The base's rules with the revision's folder, sources and tree hooks
LP_FLOW = $(MAKE) --no-print-directory \
	FLOW_BUILD=$(LP_DIR)/flow \
	FLOW_CONFIG=flow/lp.mk \
	FLOW_EXTRA_SCRIPTS="flow/lp.mk" \
	CTS_SCRIPTS="$(LP_SCRIPTS)" \
	FINAL=$(LP_FINAL) \
	EQ_BUILD=$(LP_DIR)/equiv \
	SIGNOFF_CONFIG=signoff/lsl_lp.toml \
	EARLY_OUT=build/signoff-lp-early \
	RTL_FILES="$(LP_RTL)"

.PHONY: lp-rtl lp-bench lp-own-checks lp-duty

# A copy of the released sources with the patch applied, which must fit
# them exactly: an offset or fuzz fails. The copies are touched after the
# marker, so that they count as made by it.
lp-rtl: $(LP_SRC)/.patched

$(LP_SRC)/.patched: lp/rtl.patch $(LP_BASE_RTL)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl $(LP_SRC)/
	cd $(LP_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/lp/rtl.patch > $(LP_DIR)/patch.log
	cat $(LP_DIR)/patch.log
	! grep -E "offset|fuzz" $(LP_DIR)/patch.log
	touch $@
	touch $(LP_SRC)/rtl/*.v

$(LP_RTL): $(LP_SRC)/.patched

# Every stage and check of the base for the revision: make lp-place,
# lp-gds, lp-ci-flow, lp-equivalence, lp-early and so on
lp-%: $(LP_SRC)/.patched
	@echo "make $* for lsl_lp in build/lp"
	@$(LP_FLOW) $*

# Every bench run of the base on the revision's RTL
lp-bench: $(LP_SRC)/.patched
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LP_DIR)/bench BENCH_RTL="$(LP_RTL)" BENCH_TESTS="$(LP_TESTS)"

# Scan shift and four-state reset on the revision's routed netlist, and
# its macros against the base's final layout
lp-own-checks: lp-gds
	OWN_DIR=$(LP_DIR)/own FREEZE_BASE=build/flow/final/lsl.def FREEZE_DEF=$(LP_FINAL)/lsl.def \
		bash scripts/run_own_checks.sh $(LP_FINAL)/lsl.v

# Clock duty of every macro clock pin in the workload run, on the
# revision's RTL
lp-duty: $(LP_SRC)/.patched
	$(MAKE) --no-print-directory duty DUTY_DIR=$(LP_DIR)/duty BENCH_RTL="$(LP_RTL)" DUTY_DEFINES=+define+LP_DUTY
