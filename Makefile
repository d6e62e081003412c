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
# Scripts that read a finished layout are not inputs of it
REPORT_SCRIPTS := flow/handoff.tcl flow/report_place.tcl
# Hooks of the speed grade alone, named fast_*, are inputs of its layout only
GRADE_SCRIPTS := $(wildcard flow/fast_*.tcl)
# Tree hooks of the low-power revision, named lp_*, are inputs of its tree only
LP_SCRIPTS := $(wildcard flow/lp_*.tcl)
# Scripts of the trial top, named top_*, and its early block views are inputs of the top alone
TOP_SCRIPTS := $(wildcard flow/top_*.tcl flow/top.mk) flow/early_views.tcl
# Layout hooks of the seven-row derivative, named f7_*, are inputs of its layout only
F7_SCRIPTS := $(wildcard flow/f7_*.tcl)
# Tree hooks of the compact derivative, named compact_*, are inputs of its tree only
COMPACT_SCRIPTS := $(wildcard flow/compact_*.tcl)
FLOW_SCRIPTS := $(filter-out $(LATE_SCRIPTS) $(REPORT_SCRIPTS) $(GRADE_SCRIPTS) $(LP_SCRIPTS) $(TOP_SCRIPTS) $(F7_SCRIPTS) $(COMPACT_SCRIPTS),$(wildcard flow/*.tcl flow/config.mk)) $(FLOW_EXTRA_SCRIPTS)
PLACED = $(RESULTS)/3_place.def

include tools/flow.mk
include tools/sim.mk
include eco/eco.mk
include eco/fix.mk
include eco/fix_bench.mk
include fast/fast.mk
include lp/lp.mk
include eco/metal.mk
include tools/metal_layout.mk
include eco/metal_checks.mk
include compact/compact.mk
include f7/f7.mk
include tools/top.mk
include tools/top_ci.mk

.PHONY: power-breakdown handoff synth floorplan place cts grt route final gds signoff signoff-scripts ci-flow check-constraints check-floorplan equivalence early picture ci \
	ci-parts ci-bench ci-bench-grade ci-bench-lp ci-bench-metal ci-bench-compact ci-bench-top ci-bench-f7 ci-base ci-grade ci-lp ci-compact ci-top ci-f7 \
	slice-mutant ci-bench-fix

synth: $(SYNTH_DIR)/lsl.v

floorplan: $(RESULTS)/2_floorplan.odb

place: $(PLACED)

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# Hand-off copies of the layout, where the sign-off configuration reads them
FINAL ?= build/flow/final
final: $(FINAL)/lsl.def

$(FINAL)/lsl.def: $(RESULTS)/6_final.def
	mkdir -p $(FINAL)
	cp $< $@
	cp $(RESULTS)/6_final.v $(FINAL)/lsl.v
	cp $(RESULTS)/6_final.sdc $(FINAL)/lsl.sdc

gds: $(FINAL)/lsl.gds

$(FINAL)/lsl.gds: $(RESULTS)/6_final.gds $(FINAL)/lsl.def
	cp $< $@

# Synthesis through global and detailed placement, then the checks of the placed design.
# The speed grade gives its own function-mode constraints.
FUNC_SDC ?= constraints/lsl_func.sdc
SHIFT_SDC ?= constraints/lsl_shift.sdc
ci-flow: place check-constraints check-floorplan

check-constraints: $(PLACED)
	for pair in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
		mode=$${pair%%:*}; \
		DEF=$(PLACED) SDC=$${pair#*:} openroad -exit -no_splash scripts/check_constraints.tcl \
			> $(FLOW_BUILD)/check_constraints_$$mode.log 2>&1; status=$$?; \
		grep -E "^(FAIL|PASS|Error)|^  " $(FLOW_BUILD)/check_constraints_$$mode.log | head -40; \
		[ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(PLACED)
	DEF=$(PLACED) CONFIG=$(FLOW_CONFIG) openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Core|SLVT|Scan chain)" $(FLOW_BUILD)/check_floorplan.log; exit $$status

equivalence: equivalence-run

SIGNOFF_CONFIG ?= signoff/lsl.toml
EARLY_OUT ?= build/signoff-early
# Cores of the early sign-off, all of them unless set
EARLY_CORES ?=
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(EARLY_OUT)$(if $(EARLY_CORES), -j $(EARLY_CORES))

# Power of a sign-off run by unit and by macro (make power-breakdown
# POWER_RUN=build/signoff-lp for the low-power revision)
POWER_RUN ?= build/signoff-full
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv signoff/lsl.limits.toml

# Picture of the routed block, which the README shows
picture: $(FINAL)/lsl.def
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit -no_splash scripts/layout_picture.tcl > build/picture/picture.log 2>&1 \
		|| (tail -20 build/picture/picture.log; exit 1)
	cp build/picture/lsl_layout.png doc/lsl_layout.png

# Whole sign-off of every configuration from a clean checkout. The base
# block is built to GDS and signed off, with its own checks and the
# full-frame bench case. The border change is then built on the routed base
# and signed off, with its own checks and its equivalence job, whose fault
# run must be found unequal. The rebuilt base and border netlists are held
# to those of release 1.12. Then the 1.2 GHz grade and the low-power
# revision are laid out and signed off, each with its own checks. Last, the
# rebuilt base's layout is held to the release's digests, and the metal
# revision is made on it, signed off with its own checks and equivalence,
# and its masks are compared with the base's. Then the compact derivative
# is laid out from the base's netlist and signed off with its own checks,
# and its regions, drop and spares are measured. The seven-row derivative is
# laid out from its patched sources on the base's floorplan and signed off,
# with its own checks and the equivalence of its routed netlist, whose fault
# run must be found unequal. lsl_fix is made as an ECO on the border
# change's routed database and signed off with the same checks.
# Then every configuration's
# hand-off views are written from its sign-off's parasitics, and the trial
# top is laid out on the base's views and signed off, with its own checks,
# its flat timing against the models, the base's drop fed at its strap ends
# and the sum of the two levels' drops. Every step runs, and the
# verdicts are printed together at the end. SIGNOFF_FLAGS passes --record or --release to every
# sign-off run.
SIGNOFF_FLAGS ?=
VERDICTS = build/verdicts.txt

# Arguments: step name, command, text that the output's last line must hold
define verdict
	@mkdir -p build/logs; log=build/logs/$$(echo "$(1)" | tr ' ' '_').log; \
	start=$$SECONDS; status=0; \
	$(2) 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	if [ -n "$(3)" ] && ! tail -1 $$log | grep -q "$(3)"; then status=1; fi; \
	result=PASS; [ $$status -eq 0 ] || result=FAIL; \
	printf '%-5s %-34s %5d s  %s\n' $$result "$(1)" $$((SECONDS - start)) "$$(tail -1 $$log | cut -c1-60)" >> $(VERDICTS)
endef

# The same for one of the project's own checks whose miss is listed in
# tb/pending under the key given: it is then OPEN, not FAIL, and stays
# printed. Arguments: step name, command, pending key.
define verdict_or_pending
	@mkdir -p build/logs; log=build/logs/$$(echo "$(1)" | tr ' ' '_').log; \
	start=$$SECONDS; status=0; \
	$(2) 2>&1 | tee $$log; status=$${PIPESTATUS[0]}; \
	result=PASS; [ $$status -eq 0 ] || result=FAIL; \
	if [ $$result = FAIL ] && grep -q '^$(3) ' tb/pending 2>/dev/null; then result=OPEN; fi; \
	printf '%-5s %-34s %5d s  %s\n' $$result "$(1)" $$((SECONDS - start)) "$$(tail -1 $$log | cut -c1-60)" >> $(VERDICTS)
endef

signoff: gds
	@mkdir -p build; : > $(VERDICTS)
	$(call verdict,base sign-off,signoff run signoff/lsl.toml $(SIGNOFF_FLAGS) --out build/signoff-full,SIGNOFF PASS)
	$(call verdict,base own checks,$(MAKE) --no-print-directory signoff-scripts)
	$(call verdict,base full-frame bench case,$(MAKE) --no-print-directory bench BENCH_TESTS=persist_full BENCH_DIR=build/bench-full,BENCH PASS)
	$(call verdict,border layout,$(MAKE) --no-print-directory eco-rtl eco)
	$(call verdict,border sign-off,signoff run signoff/lsl_eco.toml $(SIGNOFF_FLAGS) --out build/signoff-eco,SIGNOFF PASS)
	$(call verdict,border own checks,$(MAKE) --no-print-directory eco-own-checks)
	$(call verdict,border equivalence,$(MAKE) --no-print-directory eco-equivalence)
	$(call verdict,border equivalence fault run,$(MAKE) --no-print-directory eco-equivalence-fault)
	$(call verdict,release 1.12 netlists unchanged,$(MAKE) --no-print-directory released-netlists)
	$(call verdict,grade layout,$(MAKE) --no-print-directory fast-gds)
	$(call verdict,grade sign-off,signoff run signoff/lsl_fast.toml $(SIGNOFF_FLAGS) --out build/signoff-fast,SIGNOFF PASS)
	$(call verdict,grade own checks,$(MAKE) --no-print-directory fast-own-checks)
	$(call verdict,grade floorplan and constraints,$(MAKE) --no-print-directory fast-check-floorplan fast-check-constraints)
	$(call verdict,low-power layout,$(MAKE) --no-print-directory lp-gds)
	$(call verdict,low-power sign-off,signoff run signoff/lsl_lp.toml $(SIGNOFF_FLAGS) --out build/signoff-lp,SIGNOFF PASS)
	$(call verdict,low-power own checks,$(MAKE) --no-print-directory lp-own-checks)
	$(call verdict,low-power floorplan and constraints,$(MAKE) --no-print-directory lp-check-floorplan lp-check-constraints)
	$(call verdict,low-power macro clocks,$(MAKE) --no-print-directory lp-macro-clocks STAGE=6_final,PASS macro clocks at FF)
	$(call verdict,base layout digests,$(MAKE) --no-print-directory base-digest,PASS layout digest)
	$(call verdict,metal layout,$(MAKE) --no-print-directory metal-rtl metal metal-synth)
	$(call verdict,metal sign-off,signoff run signoff/lsl_metal.toml $(SIGNOFF_FLAGS) --out build/signoff-metal,SIGNOFF PASS)
	$(call verdict,metal own checks,$(MAKE) --no-print-directory metal-own-checks)
	$(call verdict,metal floorplan and constraints,$(MAKE) --no-print-directory metal-check-floorplan metal-check-constraints)
	$(call verdict,metal equivalence,$(MAKE) --no-print-directory metal-equivalence)
	$(call verdict,metal equivalence fault run,$(MAKE) --no-print-directory metal-equivalence-fault)
	$(call verdict,metal mask list,$(MAKE) --no-print-directory metal metal-mask-list,PASS mask list)
	$(call verdict,metal timing against the base,$(MAKE) --no-print-directory metal-timing)
	$(call verdict,compact netlist is release 1.12's,$(MAKE) --no-print-directory compact-netlist)
	$(call verdict,compact layout,$(MAKE) --no-print-directory compact-gds)
	$(call verdict,compact sign-off,signoff run signoff/lsl_compact.toml $(SIGNOFF_FLAGS) --out build/signoff-compact,SIGNOFF PASS)
	$(call verdict,compact own checks,$(MAKE) --no-print-directory compact-own-checks)
	$(call verdict,compact floorplan and constraints,$(MAKE) --no-print-directory compact-check-floorplan compact-check-constraints compact-check-final)
	$(call verdict,compact regions and spares,$(MAKE) --no-print-directory compact-regions COMPACT_DROP=build/signoff-compact/ir)
	$(call verdict,seven-row layout,$(MAKE) --no-print-directory f7-gds)
	$(call verdict,seven-row sign-off,signoff run signoff/lsl_f7.toml $(SIGNOFF_FLAGS) --out build/signoff-f7,SIGNOFF PASS)
	$(call verdict,seven-row own checks,$(MAKE) --no-print-directory f7-own-checks)
	$(call verdict,seven-row floorplan and constraints,$(MAKE) --no-print-directory f7-check-floorplan f7-check-constraints f7-check-final)
	$(call verdict,seven-row equivalence and fault run,$(MAKE) --no-print-directory f7-final-equivalence)
	$(call verdict,fixes layout,$(MAKE) --no-print-directory fix-rtl fix)
	$(call verdict,fixes sign-off,signoff run signoff/lsl_fix.toml $(SIGNOFF_FLAGS) --out build/signoff-fix,SIGNOFF PASS)
	$(call verdict,fixes own checks,$(MAKE) --no-print-directory fix-own-checks)
	$(call verdict,fixes floorplan and constraints,$(MAKE) --no-print-directory fix-check-floorplan fix-check-constraints)
	$(call verdict,fixes equivalence,$(MAKE) --no-print-directory fix-equivalence)
	$(call verdict,fixes equivalence fault run,$(MAKE) --no-print-directory fix-equivalence-fault)
	$(call verdict,fixes cases written again,$(MAKE) --no-print-directory fix-case-diff)
	$(call verdict,hand-off views from sign-off parasitics,$(MAKE) --no-print-directory handoff)
	$(call verdict,fixes hand-off views,$(MAKE) --no-print-directory fix-handoff)
	$(call verdict,top layout,$(MAKE) --no-print-directory top-gds)
	$(call verdict,top sign-off,signoff run signoff/lsl_top.toml $(SIGNOFF_FLAGS) --out build/signoff-top,SIGNOFF PASS)
	$(call verdict,top own checks,env OWN_DIR=build/top-own bash scripts/top_own_checks.sh build/top/final/lsl_top.v build/flow/final/lsl.v)
	$(call verdict,top slice mutant and assertion,$(MAKE) --no-print-directory slice-mutant,PASS slice mutant)
	$(call verdict,top floorplan and constraints,$(MAKE) --no-print-directory top-check-floorplan top-check-constraints top-check-final)
	$(call verdict_or_pending,top flat timing against the models,$(MAKE) --no-print-directory top-flat-timing,lsl_top_flat_timing)
	$(call verdict,top feed points current,$(MAKE) --no-print-directory top-feed-sources,PASS feed points)
	$(call verdict,top Pad rules,bash scripts/pad_rules.sh build/top/final/lsl_top.gds,PASS Pad rules)
	$(call verdict,top cut spacing,bash scripts/cut_spacing.sh build/top/final/lsl_top.gds,PASS cut spacing)
	$(call verdict,block drop fed from the top,signoff run signoff/lsl_top_feed.toml --only ir --out build/signoff-feed,SIGNOFF)
	$(call verdict,both levels in one drop analysis,signoff run signoff/lsl_flat_drop.toml --only ir --out build/signoff-flat-drop,SIGNOFF)
	$(call verdict,drop at twice the bump pitch,$(MAKE) --no-print-directory top-doubled-pitch,PASS doubled pitch)
	$(call verdict_or_pending,top and block drop sum,python3 scripts/drop_sum.py build/signoff-feed/report.json build/signoff-top/report.json --doubled build/signoff-top-doubled/report.json --flat build/signoff-flat-drop/report.json --flat-doubled build/signoff-flat-doubled/report.json,lsl_top_drop_sum)
	@echo; echo "Verdicts"; cat $(VERDICTS); ! grep -q '^FAIL' $(VERDICTS)

# Floorplan and constraint checks of the metal revision's layout, with the
# base's rules. The scripts are called here, not through check-floorplan,
# whose prerequisites would lead make into the base's flow rules.
metal-check-floorplan: $(METAL_OUT)/lsl.def
	mkdir -p $(METAL_DIR)/checks
	DEF=$< CONFIG=flow/config.mk openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(METAL_DIR)/checks/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Core|SLVT|Scan chain)" $(METAL_DIR)/checks/check_floorplan.log; exit $$status

metal-check-constraints: $(METAL_OUT)/lsl.def
	mkdir -p $(METAL_DIR)/checks
	for pair in func:constraints/lsl_func.sdc shift:constraints/lsl_shift.sdc; do \
		mode=$${pair%%:*}; \
		DEF=$< SDC=$${pair#*:} openroad -exit -no_splash scripts/check_constraints.tcl \
			> $(METAL_DIR)/checks/check_constraints_$$mode.log 2>&1; status=$$?; \
		grep -E "^(FAIL|PASS|Error)|^  " $(METAL_DIR)/checks/check_constraints_$$mode.log | head -40; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The project's own checks on the routed netlist
signoff-scripts: $(FINAL)/lsl.def
	@if [ -f scripts/run_own_checks.sh ]; then OWN_DIR=build/own-signoff bash scripts/run_own_checks.sh $(FINAL)/lsl.v; \
	else echo "FAIL scripts/run_own_checks.sh is missing, so the scan and four-state checks did not run"; exit 1; fi

# CI runs its parts side by side, since they share no build or sign-off
# folder, and gives each tool a fixed number of cores. Make keeps going past
# a failed part, so that every failure is printed, and then fails.
CI_JOBS ?= 10

ci:
	$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --keep-going --output-sync=target EARLY_CORES=4 ci-parts

# The layouts and their early sign-off are the longest chain, so the bench
# runs are started at a lower priority and take the cores that are left. The
# base's bench with coverage and mutants is the longest of them and gets the
# most cores.
ci-parts: ci-bench ci-base ci-compact ci-grade ci-lp ci-top \
	ci-bench-grade ci-bench-lp ci-bench-metal ci-bench-compact ci-bench-top ci-bench-f7 ci-f7 slice-mutant \
	ci-bench-fix

# Benches
BENCH_NICE := nice -n 10
ci-bench:
	$(BENCH_NICE) signoff run signoff/lsl.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff-bench

ci-bench-grade:
	$(BENCH_NICE) signoff run signoff/lsl_fast.toml -j 2 --only lock,design,bench --out build/signoff-fast-bench

ci-bench-lp: $(LP_SRC)/.patched
	$(BENCH_NICE) signoff run signoff/lsl_lp.toml -j 2 --only lock,design,bench --out build/signoff-lp-bench

ci-bench-metal: $(METAL_SRC)/.patched
	$(BENCH_NICE) signoff run signoff/lsl_metal.toml -j 2 --only lock,design,bench --out build/signoff-metal-bench

ci-bench-compact:
	$(BENCH_NICE) signoff run signoff/lsl_compact.toml -j 2 --only lock,design,bench --out build/signoff-compact-bench

ci-bench-top:
	$(BENCH_NICE) signoff run signoff/lsl_top.toml -j 2 --only lock,design,bench --out build/signoff-top-bench

ci-bench-f7: $(F7_SRC)/.patched
	$(BENCH_NICE) signoff run signoff/lsl_f7.toml -j 2 --only lock,design,bench --out build/signoff-f7-bench

ci-bench-fix: $(FIX_SRC)/.patched
	$(BENCH_NICE) signoff run signoff/lsl_fix.toml -j 2 --only lock,design,bench --out build/signoff-fix-bench

# The fixes' fault groups fail on the border change's RTL and pass on lsl_fix
# The shell's assertion against the mutant that survives the sign-off's
# mutant runs, which simulate the RTL without assertions
slice-mutant:
	$(BENCH_NICE) bash scripts/slice_mutant.sh build/slice-mutant

# Placement with its checks, equivalence and early sign-off of each level.
# The steps of one configuration go to one make, which builds what they
# share once.
ci-base: ci-flow equivalence early

ci-grade:
	$(FAST_FLOW) ci-flow equivalence early

ci-lp: $(LP_SRC)/.patched
	$(LP_FLOW) ci-flow equivalence early

ci-f7: $(F7_SRC)/.patched
	$(F7_FLOW) ci-flow equivalence early

# The derivative places the base's synthesized netlist, so it starts once
# that is written
ci-compact: $(SYNTH_DIR)/lsl.v
	$(COMPACT_FLOW) ci-flow equivalence early

# The trial top, synthesized against early views of the placed base
ci-top: $(TOP_CI_VIEWS)/lsl_SS.lib
	$(MAKE) --no-print-directory top-synth LSL_HANDOFF=$(TOP_CI_VIEWS)
	signoff run signoff/lsl_top.toml --early build/top/synth/lsl_top.v -D block_views=build/top-ci/views --out build/signoff-top-early$(if $(EARLY_CORES), -j $(EARLY_CORES))

# Feed points of the trial top's supply: its bumps on Pad at the pitch and
# at twice the pitch, the base's feed at the V9 arrays, and the bumps over
# the block for the analysis of both levels in one, all generated from the
# routed layouts and committed; this checks that they are current, and
# writes the copy of the base's layout with the top's Pad over it
TOP_FEED_OUT := build/top/feed
TOP_BUMP_PITCHES := 12.96 25.92
top-feed-sources: build/top/final/lsl_top.def build/flow/final/lsl.def
	mkdir -p $(TOP_FEED_OUT) build/top/flat-drop
	for pitch in $(TOP_BUMP_PITCHES); do \
		python3 scripts/bump_sources.py build/top/final/lsl_top.def $$pitch $(TOP_FEED_OUT)/lsl_top_bumps_$$pitch.toml || exit 1; \
		python3 scripts/flat_drop_sources.py build/top/final/lsl_top.def signoff/lsl_top_bumps_$$pitch.toml \
			build/top/flat-drop/shapes.tcl $(TOP_FEED_OUT)/lsl_flat_drop_bumps_$$pitch.toml || exit 1; \
	done
	python3 scripts/top_feed_sources.py build/flow/final/lsl.def build/top/final/lsl_top.def $(TOP_FEED_OUT)/lsl_top_feed.toml
	for file in $(foreach pitch,$(TOP_BUMP_PITCHES),lsl_top_bumps_$(pitch).toml lsl_flat_drop_bumps_$(pitch).toml) lsl_top_feed.toml; do \
		cmp -s $(TOP_FEED_OUT)/$$file signoff/$$file || { echo "FAIL feed points: signoff/$$file differs from the layout's, in $(TOP_FEED_OUT)"; exit 1; }; \
	done
	DEF=build/flow/final/lsl.def SHAPES=build/top/flat-drop/shapes.tcl OUT=build/top/flat-drop/lsl.def \
		openroad -exit -no_splash scripts/flat_drop_def.tcl > build/top/flat-drop/flat_drop_def.log 2>&1 \
		|| { tail -5 build/top/flat-drop/flat_drop_def.log; exit 1; }
	@echo "PASS feed points: the committed bumps and block feed match the routed layouts"

# The top and both levels in one analysis at twice the bump pitch. These
# runs only have to read more drop than at the pitch, which the drop sum
# judges, so a miss of the limit here is no failure.
TOP_DOUBLED_PITCH := 25.92
top-doubled-pitch:
	-signoff run signoff/lsl_top.toml --only ir -D bump_pitch=$(TOP_DOUBLED_PITCH) --out build/signoff-top-doubled
	-signoff run signoff/lsl_flat_drop.toml --only ir -D bump_pitch=$(TOP_DOUBLED_PITCH) --out build/signoff-flat-doubled
	for folder in build/signoff-top-doubled build/signoff-flat-doubled; do \
		python3 -c "import json, sys; status = json.load(open('$$folder/report.json'))['checks']['ir']['status']; sys.exit(status not in ('pass', 'fail'))" \
			|| { echo "FAIL doubled pitch: $$folder has no drop figures"; exit 1; }; \
	done
	@echo "PASS doubled pitch: both runs read their drop"

# Picture of the routed trial top, which the README shows
top-picture: build/top/final/lsl_top.def
	mkdir -p build/top/picture
	QT_QPA_PLATFORM=offscreen DEF=build/top/final/lsl_top.def PNG=build/top/picture/lsl_top_layout.png \
		BLOCK_LEF=build/handoff/base/lsl.lef openroad -threads 4 -exit -no_splash scripts/top_picture.tcl \
		> build/top/picture/picture.log 2>&1 || (tail -20 build/top/picture/picture.log; exit 1)
	cp build/top/picture/lsl_top_layout.png doc/lsl_top_layout.png
