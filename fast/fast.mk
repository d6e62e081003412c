# Speed grade lsl_fast: the released sources, synthesized and laid out
# again at 1.2 GHz by the base's flow rules in a build folder of its own.
# Included from the Makefile after the flow, simulator and border includes.

FAST_DIR := $(CURDIR)/build/fast
FAST_FINAL := build/fast/final
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsl_fast.json"))["files"]))')
FAST_TESTS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("designs/lsl_fast.json"))["bench"]["plusargs"]))')

# The base's rules with the grade's folder, sources, constraints and settings
FAST_FLOW = $(MAKE) --no-print-directory \
	FLOW_BUILD=$(FAST_DIR)/flow \
	FLOW_CONFIG=flow/fast.mk \
	FLOW_EXTRA_SCRIPTS="flow/fast.mk $(GRADE_SCRIPTS)" \
	CTS_SCRIPTS="flow/cts_pre.tcl flow/cts_post.tcl flow/compact_cts_post.tcl flow/fast_cts_post.tcl" \
	FLOW_SDC=constraints/lsl_fast_flow.sdc \
	SYNTH_SDC=constraints/lsl_fast_func.sdc \
	FUNC_SDC=constraints/lsl_fast_func.sdc \
	FINAL=$(FAST_FINAL) \
	EQ_BUILD=$(FAST_DIR)/equiv \
	SIGNOFF_CONFIG=signoff/lsl_fast.toml \
	EARLY_OUT=build/signoff-fast-early \
	RTL_FILES="$(FAST_RTL)"

.PHONY: fast-bench fast-own-checks released-netlists

# Every stage and check of the base for the grade: make fast-place,
# fast-gds, fast-ci-flow, fast-equivalence, fast-early and so on
fast-%:
	@echo "make $* for lsl_fast in build/fast"
	@$(FAST_FLOW) $*

# Every bench run on the grade's RTL
fast-bench:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(FAST_DIR)/bench BENCH_RTL="$(FAST_RTL)" BENCH_TESTS="$(FAST_TESTS)" \
		CLK_PERIOD_NS=0.833333

# Scan shift and four-state reset on the grade's routed netlist, and its
# macros against the base's final layout
fast-own-checks: fast-gds
	OWN_DIR=$(FAST_DIR)/own FREEZE_BASE=build/flow/final/lsl.def FREEZE_DEF=$(FAST_FINAL)/lsl.def \
		bash scripts/run_own_checks.sh $(FAST_FINAL)/lsl.v

# The rebuilt base and border netlists against those of release 1.12
# (runs/release_1.12.sha256 is sha256sum's output for both netlists of run R40)
released-netlists: $(SYNTH_DIR)/lsl.v $(ECO_DIR)/synth/lsl.v
	sha256sum -c runs/release_1.12.sha256
