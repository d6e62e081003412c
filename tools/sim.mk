# Simulator commands for the lsl testbench: Verilator build and runs, Poppy run.
# Included from the Makefile; run from the repository root.

BENCH_DIR ?= build/bench
BENCH_TESTS ?= $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
CLK_PERIOD_NS ?= 0.941176
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POPPY_TEST ?= resets
POPPY_SEED ?= 1

.PHONY: bench-cases bench-build bench bench-poppy duty

bench-cases:
	cd model && python3 lsl_cases.py && python3 lsl_phase_cases.py && python3 lsl_recovery_cases.py

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -j 4 -Irtl $(BENCH_RTL) -v $(CELL_MODELS) $(BENCH_FILES)

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@status=0; for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$test +period_ns=$(CLK_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -1); \
	    printf '%-10s %-11s %6.1f s\n' $$test "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Four-state run: macros and registers start unknown, so an X on an output fails the run.
bench-poppy:
	poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(POPPY_SEED) -Irtl $(BENCH_RTL) -v $(CELL_MODELS) $(BENCH_FILES) \
	    +test=$(POPPY_TEST) +period_ns=$(CLK_PERIOD_NS) | tee $(BENCH_DIR)/poppy_$(POPPY_TEST).log
	grep -qx 'BENCH PASS' $(BENCH_DIR)/poppy_$(POPPY_TEST).log

# Clock duty of every macro clock pin in one bench run (make duty, or
# make lp-duty for the low-power revision): a build of the bench with a
# counter bound into each memory wrapper, then a table by macro.
DUTY_DIR ?= build/duty
DUTY_TEST ?= workload
DUTY_DEFINES ?=

duty: $(BENCH_RTL) $(BENCH_FILES) scripts/macro_duty.sv scripts/macro_duty.py
	mkdir -p $(DUTY_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps $(DUTY_DEFINES) \
	    --top-module $(BENCH_TOP) -Mdir $(DUTY_DIR)/obj -j 4 -Irtl $(BENCH_RTL) -v $(CELL_MODELS) $(BENCH_FILES) scripts/macro_duty.sv \
	    > $(DUTY_DIR)/build.log 2>&1 || (tail -20 $(DUTY_DIR)/build.log; exit 1)
	$(DUTY_DIR)/obj/V$(BENCH_TOP) +test=$(DUTY_TEST) +period_ns=$(CLK_PERIOD_NS) > $(DUTY_DIR)/$(DUTY_TEST).log 2>&1
	grep -qx 'BENCH PASS' $(DUTY_DIR)/$(DUTY_TEST).log
	python3 scripts/macro_duty.py $(DUTY_DIR)/$(DUTY_TEST).log | tee $(DUTY_DIR)/duty.txt
