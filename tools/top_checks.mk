# Simulator runs of the trial top's scan shift and four-state reset checks, called from scripts/

include tools/own_checks.mk

BLOCK_NETLIST ?= build/flow/final/lsl.v
BUILD_THREADS ?= 2

# The top's netlist and the block's, linked by the master name under u_lsl
POPPY_TOP = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(BUILD_THREADS) --seed 1 \
	$(foreach model,$(STDCELL_FILES) $(wildcard $(OWN_CELL_DIR)/*.v) $(MACRO_MODELS),-v $(model)) \
	$(NETLIST) $(BLOCK_NETLIST)

.PHONY: own-top-scan-shift own-top-reset-xcheck

own-top-scan-shift:
	$(POPPY_TOP) --top top_scan_shift_tb -I $(OWN_DIR) scripts/top_scan_shift.sv > $(OWN_DIR)/top_scan_shift_sim.log 2>&1

own-top-reset-xcheck:
	$(POPPY_TOP) --top top_reset_xcheck_tb scripts/top_reset_xcheck.sv $(RESET_PLUSARGS) > $(OWN_DIR)/top_reset_xcheck_sim.log 2>&1
