# Trial top lsl_top: synthesis of the shell around the hardened block, and
# its layout by the flow, in build/top. Included from the Makefile.

TOP_BUILD := $(CURDIR)/build/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/lsl_top/base
TOP_FINAL := build/top/final
TOP_CONFIG := flow/top.mk
TOP_RTL := rtl/lsl_top.v rtl/lsl_top_reset_sync.v rtl/lsl_top_slice.v
TOP_FUNC_SDC := constraints/lsl_top_func.sdc
TOP_SHIFT_SDC := constraints/lsl_top_shift.sdc
TOP_FLOW_SDC := constraints/lsl_top_flow.sdc

# The block's hand-off views, read where make handoff writes them
LSL_HANDOFF ?= $(CURDIR)/build/handoff/base
TOP_VIEWS := $(LSL_HANDOFF)/lsl.lef $(LSL_HANDOFF)/lsl_SS.lib $(LSL_HANDOFF)/lsl_FF.lib $(LSL_HANDOFF)/lsl.gds

TOP_FLOOR_SCRIPTS := flow/top.mk flow/top_floorplan.tcl flow/top_pins.tcl flow/top_pdn.tcl flow/top_pdn_post.tcl flow/top_pad.tcl \
	flow/top_block.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn_check.tcl
TOP_PLACE_SCRIPTS := flow/top_scan_stitch.tcl
TOP_CTS_SCRIPTS := flow/top_cts_pre.tcl flow/top_cts_post.tcl

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(TOP_WORK) \
	LSL_HANDOFF=$(LSL_HANDOFF) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
	SKIP_REPORT_METRICS=1 \
	CTS_ARGS="$(TOP_CTS_ARGS)" \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds \
	top-ci-flow top-check-floorplan top-check-constraints top-early

top-synth: $(TOP_SYNTH)/lsl_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.def
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL)/lsl_top.def
top-gds: $(TOP_FINAL)/lsl_top.gds

# Synthesis of the shell, with the block's timing model as a macro
$(TOP_SYNTH)/lsl_top.v: tools/top_synth.tcl $(TOP_FUNC_SDC) $(TOP_RTL) $(LSL_HANDOFF)/lsl_SS.lib $(LSL_HANDOFF)/lsl.lef
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	gatesyn tools/top_synth.tcl $(TOP_SYNTH) $(LSL_HANDOFF)/lsl_SS.lib $(LSL_HANDOFF)/lsl.lef $(TOP_FUNC_SDC) $(TOP_RTL) \
		> $(TOP_SYNTH)/synth.log 2>&1 || (tail -30 $(TOP_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(TOP_SYNTH)/synth.log || true

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/lsl_top.v $(TOP_FLOW_SDC)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# Layout steps; a step starts from clean results, since the flow does not
# see the hooks change
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_FLOOR_SCRIPTS) $(TOP_VIEWS)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_ORFS) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) place

# Clock tree from the top's clock pins to the shell flops and the block's
# clock pins, each of these a sink with its model's insertion delay
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 25 \
	-sink_clustering_size 24 -sink_clustering_max_diameter 15
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/route_post.tcl
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) route

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb flow/final_pre.tcl flow/top_final_pre.tcl
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def flow/top_layers.map
	rm -f $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_1_merged.gds
	$(TOP_ORFS) do-gds

# Hand-over copies, where the sign-off configuration reads them
$(TOP_FINAL)/lsl_top.def: $(TOP_RESULTS)/6_final.def
	mkdir -p $(TOP_FINAL)
	cp $< $@
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/lsl_top.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/lsl_top.sdc

$(TOP_FINAL)/lsl_top.gds: $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/lsl_top.def
	cp $< $@

# Checks of the placed top: floorplan and scan plan, constraints of both modes
TOP_PLACED := $(TOP_RESULTS)/3_place.def
top-ci-flow: top-place top-check-constraints top-check-floorplan

top-check-floorplan: $(TOP_PLACED)
	DEF=$(TOP_PLACED) CONFIG=$(TOP_CONFIG) LSL_HANDOFF=$(LSL_HANDOFF) openroad -exit -no_splash scripts/check_top_floorplan.tcl \
		> $(TOP_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Ring|Block|Pins|Supply|Signal|Scan chain)" $(TOP_BUILD)/check_floorplan.log; exit $$status

top-check-constraints: $(TOP_PLACED)
	for pair in func:$(TOP_FUNC_SDC) shift:$(TOP_SHIFT_SDC); do \
		mode=$${pair%%:*}; \
		DEF=$(TOP_PLACED) SDC=$${pair#*:} LSL_HANDOFF=$(LSL_HANDOFF) openroad -exit -no_splash scripts/check_top_constraints.tcl \
			> $(TOP_BUILD)/check_constraints_$$mode.log 2>&1; status=$$?; \
		grep -E "^(FAIL|PASS|Error)|^  " $(TOP_BUILD)/check_constraints_$$mode.log | head -40; \
		[ $$status -eq 0 ] || exit 1; \
	done

TOP_SIGNOFF_CONFIG ?= signoff/lsl_top.toml
TOP_EARLY_OUT ?= build/signoff-top-early
top-early: $(TOP_PLACED)
	signoff run $(TOP_SIGNOFF_CONFIG) --early $(TOP_PLACED) --out $(TOP_EARLY_OUT)

# The floorplan check on the routed top, with its tree, repair and wiring
top-check-final: $(TOP_FINAL)/lsl_top.def
	DEF=$(TOP_FINAL)/lsl_top.def CONFIG=$(TOP_CONFIG) LSL_HANDOFF=$(LSL_HANDOFF) openroad -exit -no_splash scripts/check_top_floorplan.tcl \
		> $(TOP_BUILD)/check_floorplan_final.log 2>&1; status=$$?; \
	grep -E "^(FAIL|PASS|Error|Die|Core|Ring|Block|Scan chain|Pins|Supply)" $(TOP_BUILD)/check_floorplan_final.log; exit $$status
