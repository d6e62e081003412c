# Layout of the metal revision with the team's tools: the router session on
# the scratch layout, the revision's database and netlists, the GDS merge
# and the timing of both layouts

METAL_PNR := $(shell command -v laypnr)
METAL_THREADS ?= 4
METAL_PLAN := $(METAL_DIR)/plan
METAL_WORK := $(METAL_DIR)/work
METAL_ORFS := $(METAL_DIR)/orfs
METAL_BASE := build/flow/final
METAL_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
METAL_WIRING = python3 eco/metal_wiring.py --base $(METAL_BASE)/lsl.def --plan $(METAL_PLAN)/plan.json \
	--tech-lef $(METAL_LEF_DIR)/asap7_tech_1x_201209.lef \
	--cell-lef $(foreach vt,R L SL,$(METAL_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--branches $(METAL_PLAN)/branches.json
METAL_LAYOUT_SCRIPTS := eco/metal_def.py eco/metal_plan.py eco/metal_wiring.py eco/metal_route.tcl eco/metal_final.tcl

.PHONY: metal metal-synth metal-timing

metal: $(METAL_OUT)/lsl.def $(METAL_OUT)/lsl.gds

# The patched RTL's own netlist, which the sign-off's equivalence reads
metal-synth: $(METAL_DIR)/synth/lsl.v

# The change is planned only on the shipped base: the rebuilt base's layout
# must equal the released digests
$(METAL_PLAN)/plan.json: $(METAL_LAYOUT_SCRIPTS) $(METAL_BASE)/lsl.def $(METAL_BASE)/lsl.v $(METAL_BASE)/lsl.gds runs/base_layout_digest.txt
	rm -rf $(METAL_PLAN) $(METAL_WORK) $(METAL_OUT) && mkdir -p $(METAL_PLAN) $(METAL_WORK) $(METAL_OUT)
	$(MAKE) --no-print-directory base-digest
	cd eco && python3 metal_plan.py $(CURDIR)/$(METAL_BASE)/lsl.v $(CURDIR)/$(METAL_BASE)/lsl.def $@ $(METAL_PLAN)/plan.txt

# Scratch layout, the router on the branches alone, and the splice
$(METAL_WORK)/lsl.def: $(METAL_PLAN)/plan.json
	$(METAL_WIRING) scratch --scratch $(METAL_WORK)/scratch.def --report $(METAL_PLAN)/scratch.txt
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_SCRATCH=$(METAL_WORK)/scratch.def METAL_THREADS=$(METAL_THREADS) \
		METAL_WORK=$(METAL_WORK) $(METAL_PNR) -exit eco/metal_route.tcl > $(METAL_WORK)/route.log 2>&1 \
		|| (tail -20 $(METAL_WORK)/route.log; exit 1)
	grep -E "Routed nets|Number of violations" $(METAL_WORK)/route.log | tail -3
	$(METAL_WIRING) splice --routed $(METAL_WORK)/scratch_routed.def --output $@ --report $(METAL_PLAN)/splice.txt

$(METAL_OUT)/lsl.def: $(METAL_WORK)/lsl.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METAL_OUT=$(METAL_OUT) METAL_DEF=$< \
		$(METAL_PNR) -exit eco/metal_final.tcl > $(METAL_OUT)/final.log 2>&1 || (tail -20 $(METAL_OUT)/final.log; exit 1)
	grep -E "Unused spare" $(METAL_OUT)/final.log

# GDS from the flow's merge, in a work folder of its own
$(METAL_OUT)/lsl.gds: $(METAL_OUT)/lsl.def
	mkdir -p $(METAL_ORFS)/results/asap7/lsl/base $(METAL_ORFS)/logs/asap7/lsl/base
	cp $< $(METAL_ORFS)/results/asap7/lsl/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(METAL_ORFS) OPENROAD_EXE=$(METAL_PNR) NUM_CORES=$(METAL_THREADS) do-gds \
		> $(METAL_DIR)/gds.log 2>&1 || (tail -20 $(METAL_DIR)/gds.log; exit 1)
	cp $(METAL_ORFS)/results/asap7/lsl/base/6_final.gds $@

# Setup at SS and hold at FF in both modes, base and revision, with the
# paths through the new gates
METAL_ENDPOINTS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_PLAN)/plan.json"))["endpoints"]))')
METAL_GATES = $(shell python3 -c 'import json; print(" ".join(s["instance"] for s in json.load(open("$(METAL_PLAN)/plan.json"))["spares"]))')
metal-timing: $(METAL_OUT)/lsl.def
	mkdir -p $(METAL_DIR)/timing
	for corner in SS FF; do \
		for mode in func:constraints/lsl_func.sdc shift:constraints/lsl_shift.sdc; do \
			for layout in base:$(RESULTS)/6_final.odb metal:$(METAL_OUT)/lsl.odb; do \
				log=$(METAL_DIR)/timing/$${layout%%:*}_$${mode%%:*}_$$corner.log; \
				METAL_CORNER=$$corner METAL_MODE=$${mode%%:*} METAL_DB=$${layout#*:} METAL_SDC=$(CURDIR)/$${mode#*:} \
					METAL_GATES="$(METAL_GATES)" METAL_ENDPOINTS='$(METAL_ENDPOINTS)' $(METAL_PNR) -exit eco/metal_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
				printf '%-6s %-6s %-3s %s\n' $${layout%%:*} $${mode%%:*} $$corner "$$(grep '^worst slack' $$log)"; \
			done; \
		done; \
	done
	cd $(METAL_DIR)/timing && grep "^through\|^endpoint" *.log
