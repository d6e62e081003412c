# Bench of lsl_fix: the cases of its model, its runs and the cases that its
# model changes. Included from the Makefile after eco/fix.mk.

# The copy's model writes every case of the border change again, the phases
# case and the recovery case, into the copy's tests/cases. The recovery case
# begins with its start-up group here, because DIM_ENABLE is set from reset.
FIX_CASES = (cd model && python3 lsl_cases.py --border && python3 lsl_phase_cases.py \
	&& python3 lsl_recovery_cases.py --border --startup)

FIX_TESTS_DEFAULT := workload wide labels gaps logos vblank resets persist regport streams border recovery
FIX_TESTS = $(if $(wildcard designs/lsl_fix.json),$(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=", 1)[1] for a in json.load(open("designs/lsl_fix.json"))["bench"]["plusargs"]))'),$(FIX_TESTS_DEFAULT))
FIX_BENCH_RTL = $(if $(wildcard designs/lsl_fix.json),$(patsubst build/fix/src/%,%,$(FIX_RTL)),$(RTL_FILES))

.PHONY: fix-cases fix-bench fix-case-diff fix-groups

# The copy is made and its cases written by fix-rtl. A model guard that
# printed a note fails here.
fix-cases: $(FIX_SRC)/.patched
	grep -E "^recovery " $(FIX_DIR)/cases.log
	grep -E "^  group startup " $(FIX_DIR)/cases.log
	! grep "note:" $(FIX_DIR)/cases.log

# Every run of the revision, on its patched RTL, bench and cases
fix-bench: fix-cases
	mkdir -p $(FIX_DIR)/bench
	$(MAKE) --no-print-directory -C $(FIX_SRC) -f $(CURDIR)/tools/sim.mk bench BENCH_TOP=$(BENCH_TOP) \
		BENCH_DIR=$(FIX_DIR)/bench BENCH_TESTS="$(FIX_TESTS)" BENCH_RTL="$(FIX_BENCH_RTL)" BENCH_FILES="$(BENCH_FILES)"

# The border change's cases against the same cases written by the
# revision's model, frame by frame
fix-case-diff: fix-cases $(ECO_SRC)/.patched
	python3 eco/fix_case_diff.py $(ECO_SRC)/tests/cases $(FIX_SRC)/tests/cases > $(FIX_DIR)/case_diff.txt; \
	status=$$?; cat $(FIX_DIR)/case_diff.txt; exit $$status

# Each fault group of the size case alone, on the border change's RTL and
# on the revision's: a group must fail on the first with a pixel or map
# error and pass on the second. The group at the blanking bound that
# release 1.0 gave must fail on both. This holds only for the sources of
# commit 5bdcbc0, in which the border change lacked the fixes, so neither
# the sign-off nor CI runs it.
FIX_GROUPS := old_levels narrower_map taller_map height_change
FIX_GROUP_DIR := $(FIX_DIR)/groups

fix-groups: fix-bench $(ECO_SRC)/.patched
	rm -rf $(FIX_GROUP_DIR) && mkdir -p $(FIX_GROUP_DIR)/cases
	cd $(FIX_SRC)/model && for group in $(FIX_GROUPS) old_bound; do \
		python3 lsl_size_cases.py --group $$group --out $(FIX_GROUP_DIR)/cases || exit 1; \
	done > $(FIX_GROUP_DIR)/cases.log
	$(MAKE) --no-print-directory -C $(FIX_SRC) -f $(CURDIR)/tools/sim.mk bench-build BENCH_TOP=$(BENCH_TOP) \
		BENCH_DIR=$(FIX_GROUP_DIR)/border BENCH_RTL="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" BENCH_FILES="$(BENCH_FILES)" \
		> $(FIX_GROUP_DIR)/border_build.log 2>&1 || (tail -20 $(FIX_GROUP_DIR)/border_build.log; exit 1)
	@status=0; for group in $(FIX_GROUPS) old_bound; do \
		for design in border fix; do \
			if [ $$design = border ]; then binary=$(FIX_GROUP_DIR)/border/obj/V$(BENCH_TOP); else binary=$(FIX_DIR)/bench/obj/V$(BENCH_TOP); fi; \
			log=$(FIX_GROUP_DIR)/$$group.$$design.log; \
			(cd $(FIX_SRC) && $$binary +test=sizes_$$group +cases=$(FIX_GROUP_DIR)/cases +period_ns=$(CLK_PERIOD_NS)) > $$log 2>&1; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
			faults=$$(grep -cE 'ERROR (pixels|map)' $$log); \
			if [ $$design = fix ] && [ $$group != old_bound ]; then want="BENCH PASS"; else want="BENCH FAIL"; fi; \
			result=PASS; [ "$$verdict" = "$$want" ] || result=FAIL; \
			[ "$$want" = "BENCH PASS" ] || [ $$faults -gt 0 ] || result=FAIL; \
			[ $$result = PASS ] || status=1; \
			printf '%-5s %-13s %-7s %-11s %3d pixel or map errors  %s\n' $$result $$group $$design "$${verdict:-no verdict}" $$faults \
				"$$(grep -m1 -E 'ERROR (pixels|map)' $$log | cut -c1-90)"; \
		done; \
	done; exit $$status
