# Simulator runs of the scan shift and four-state reset checks, called from scripts/

OWN_DIR ?= build/own
STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_FILES := $(wildcard $(STDCELL_DIR)/asap7sc7p5t_*.v)
MACRO_MODELS := $(wildcard tb/macros/*.v)
OWN_CELL_DIR := $(OWN_DIR)/cells

# Kit cells run from X, without their timing
POPPY_NETLIST = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 4 --seed 1 \
	$(foreach model,$(STDCELL_FILES) $(wildcard $(OWN_CELL_DIR)/*.v) $(MACRO_MODELS),-v $(model))

.PHONY: own-cell-models own-scan-shift own-reset-xcheck

# The kit models only the RVT cells; LVT and SLVT copies are made with
# their names, since the function is the same.
own-cell-models:
	mkdir -p $(OWN_CELL_DIR)
	for model in $(STDCELL_FILES); do \
		for vt in L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(OWN_CELL_DIR)/$$(basename $$model .v)_$$vt.v; \
		done; \
	done

own-scan-shift:
	$(POPPY_NETLIST) --top scan_shift_tb -I $(OWN_DIR) $(NETLIST) scripts/scan_shift.sv > $(OWN_DIR)/scan_shift_sim.log 2>&1

own-reset-xcheck:
	$(POPPY_NETLIST) --top reset_xcheck_tb $(NETLIST) scripts/reset_xcheck.sv $(RESET_PLUSARGS) > $(OWN_DIR)/reset_xcheck_sim.log 2>&1
