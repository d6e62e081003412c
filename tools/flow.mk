# Synthesis, layout and equivalence with the team's tools

# The speed grade runs these rules again with its own build folder,
# sources, constraints and flow settings
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_SDC ?= constraints/lsl_flow.sdc
SYNTH_SDC ?= constraints/lsl_func.sdc
SYNTH_DIR := $(FLOW_BUILD)/synth
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/lsl/base
PNR_EXE := $(shell command -v laypnr)
FLOW_THREADS ?= 8

# The flow's makefile makes some results as side effects of a step, so it
# runs one step at a time even where make was called with -j
ORFS = $(MAKE) --no-print-directory --jobs=1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
	SKIP_REPORT_METRICS=1 \
	CTS_ARGS="$(CTS_ARGS)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Synthesis
$(SYNTH_DIR)/lsl.v: tools/synth.tcl $(SYNTH_SDC) design.json $(RTL_FILES)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	LSL_SYNTH_SDC=$(SYNTH_SDC) gatesyn tools/synth.tcl $(SYNTH_DIR) $(FEATHER_ROWS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log || true

# The flow takes this netlist as given, so its later results go with it
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/lsl.v $(FLOW_SDC)
	rm -rf $(ORFS_WORK)
	mkdir -p $(RESULTS)
	cp $< $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

# Layout steps of the flow
# The flow does not see our hooks change, so a step starts from clean results
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOW_SCRIPTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(ORFS) place

# Clock tree, skew bounded so that port registers stay near the mean arrival,
# and leaf clusters kept small so that routed leaves meet the clock slew limit
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 25 \
	-sink_clustering_size 24 -sink_clustering_max_diameter 15
CTS_SCRIPTS ?= flow/cts_pre.tcl flow/cts_post.tcl
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) cts

# Global route, with repair against its parasitics
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) grt

# Detailed route and fill cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/route_post.tcl
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) route

# Final database, DEF, netlist and report
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb flow/final_pre.tcl
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish

# GDS, streamed with the platform's layer map, cells kept as instances
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

%.def: %.odb
	echo 'read_db $<; write_def $@' > $@.tcl
	$(PNR_EXE) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# Netlist of a layout step, without taps and fill
%.v: %.odb
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(PNR_EXE) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# A layout netlist without the scan outputs, which the RTL ties low, and
# without the spare cells, which drive nothing
$(RESULTS)/%_func.v: $(RESULTS)/%.odb
	echo 'read_db $<; set block [ord::get_db_block]; foreach port [$$block getBTerms] { if {[string match scan_out* [$$port getName]]} { odb::dbBTerm_destroy $$port } }; foreach inst [$$block getInsts] { if {[string match spare_* [$$inst getName]]} { $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst } }; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(PNR_EXE) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# Equivalence with the RTL, of the placed netlist unless EQ_NETLIST names
# another (make equivalence-run EQ_NETLIST=.../6_final_func.v EQ_NAME=final)
EQ_NETLIST ?= $(RESULTS)/3_place_func.v
EQ_NAME ?= placed
EQ_BUILD ?= $(CURDIR)/build/equiv
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REF_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)

# Reference of the RTL, without the scan outputs
$(EQ_BUILD)/ref/ref.v: $(RTL_FILES) design.json
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn ref --top lsl -G FEATHER_ROWS=$(FEATHER_ROWS) --remove-port scan_out -o $@ \
		$(foreach lib,$(REF_LIBS),--lib $(lib)) --findings $(@D)/ref.findings $(RTL_FILES) \
		> $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; exit 1)

# The checker refuses links and inputs in its own folder, so a job runs in
# the real folder build/equiv/NAME with its inputs one level down.
# Arguments: job name, netlist. Leaves the exit code in $$status.
define run_equivalence
	set -e; run=$$(realpath $(EQ_BUILD))/$(1); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(EQ_BUILD)/ref/ref.v $(EQ_BUILD)/ref/ref.v.boxes $$run/in/; \
	cp $(2) $$run/in/netlist.v; \
	cp -r $(SYNTH_DIR)/stages $$run/in/stages; \
	sed -e 's|@LIB_DIR@|$(LIB_DIR)|g' tools/eqcheck.yaml > $$run/job.yaml; \
	cd $$run; status=0; \
	eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" eqcheck.log || tail -20 eqcheck.log; \
	echo "eqcheck exit $$status, $$SECONDS s"
endef

equivalence-run: $(EQ_NETLIST) $(EQ_BUILD)/ref/ref.v
	$(call run_equivalence,$(EQ_NAME),$(EQ_NETLIST)); exit $$status

# The same job on a copy of the netlist whose m_axis_tvalid port buffer is
# an inverter. Only a finding of inequality (exit 1) passes. A deeper fault,
# such as a NAND2 made a NOR2, ends as no answer (exit 2) within the budget.
equivalence-fault: $(EQ_NETLIST) $(EQ_BUILD)/ref/ref.v
	mkdir -p $(EQ_BUILD)/fault_netlist
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_(\w+)( \S+ \(\.A\(\S+\),\s+\.Y\(m_axis_tvalid\)\);)/INVx2_ASAP7_75t_$$1$$2/' \
		$(EQ_NETLIST) > $(EQ_BUILD)/fault_netlist/netlist.v
	diff $(EQ_NETLIST) $(EQ_BUILD)/fault_netlist/netlist.v; [ $$? -eq 1 ]
	$(call run_equivalence,$(EQ_NAME)_fault,$(EQ_BUILD)/fault_netlist/netlist.v); [ $$status -eq 1 ]

# Timing and congestion of the placed design
place-report: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) REPORT=$(FLOW_BUILD)/reports $(PNR_EXE) -exit flow/report_place.tcl > $(FLOW_BUILD)/report_place.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/report_place.log; exit 1)
	cat $(FLOW_BUILD)/reports/wns.txt

# Hand-off views of every configuration, each in a folder of its own: routed
# database and DEF, GDS, netlist, one SPEF a corner, the constraints of both
# modes, the abstract and a timing model per corner. The abstract and the
# models are made from the DEF, which is the layout that the configuration's
# sign-off reads, and each corner's SPEF and model from the parasitics that
# the sign-off extracted for that corner. The router's own extraction of the
# same DEF reads 10% more wire capacitance over the block but less on the
# clock trunks and long nets, so its models were not the signed-off block.
# Each input's smallest capacitance is then lowered to the effective load
# that the constraints' driver sees through the pin's own wire, because the
# whole net lumped at the pin made hold up to 10 ps optimistic against flat
# timing. The abstract also gets obstructions on the cut layers from the
# GDS (scripts/abstract_cuts.py), since the writer gives metal alone and a
# top's via on a pin must keep the cut spacing to the block's via there.
# The database is handed over as the router wrote it.
HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_FILES := lsl.odb lsl.def lsl.gds lsl.v lsl_SS.spef lsl_TT.spef lsl_FF.spef lsl.lef \
	lsl_SS.lib lsl_TT.lib lsl_FF.lib lsl_shift.sdc

# Sign-off folder of each configuration
HANDOFF_BASE_SIGNOFF ?= build/signoff-full
HANDOFF_BORDER_SIGNOFF ?= build/signoff-eco
HANDOFF_FAST_SIGNOFF ?= build/signoff-fast
HANDOFF_LP_SIGNOFF ?= build/signoff-lp
HANDOFF_METAL_SIGNOFF ?= build/signoff-metal
HANDOFF_COMPACT_SIGNOFF ?= build/signoff-compact
HANDOFF_F7_SIGNOFF ?= build/signoff-f7

# Arguments: folder, function-mode constraints, folder of the final
# database, DEF, GDS and netlist, sign-off configuration, sign-off folder.
# The sign-off must have passed, or be open, on this DEF. Each corner's
# model is written in a session of its own, and the folder must then hold
# every view, none empty.
define handoff_views
	cp $(3)/lsl.odb $(3)/lsl.def $(3)/lsl.gds $(3)/lsl.v $(HANDOFF)/$(1)/
	tclsh scripts/check_signoff_parasitics.tcl $(1) $(4) $(5) $(HANDOFF)/$(1)/lsl.def
	grep -v set_driving_cell $(2) > $(HANDOFF)/logs/$(1)_views.sdc
	for corner in SS TT FF; do \
		cp $(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/lsl_$$corner.spef || exit 1; \
		THREADS=$(HANDOFF_THREADS) CORNER=$$corner OUT=$(HANDOFF)/$(1) DEF=$(HANDOFF)/$(1)/lsl.def \
			SPEF=$(HANDOFF)/$(1)/lsl_$$corner.spef SDC=$(HANDOFF)/logs/$(1)_views.sdc \
			DRIVER_SDC=$(2) DRIVE_TABLE=$(HANDOFF)/logs/$(1)_drive_$$corner.txt \
			$(PNR_EXE) -exit flow/handoff.tcl > $(HANDOFF)/logs/$(1)_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/$(1)_$$corner.log; exit 1; }; \
		python3 scripts/effective_load.py $(HANDOFF)/logs/$(1)_drive_$$corner.txt $(HANDOFF)/$(1)/lsl_$$corner.lib \
			>> $(HANDOFF)/logs/$(1)_$$corner.log || exit 1; \
	done
	python3 scripts/trim_abstract.py $(HANDOFF)/$(1)/lsl.lef
	$(PYTHON_EXE) scripts/abstract_cuts.py $(HANDOFF)/$(1)/lsl.gds $(HANDOFF)/$(1)/lsl.lef
	for port in clk reg_clk; do \
		awk -v port=$$port '$$1 == "PIN" && $$2 == port { inside = 1 } inside && $$1 == "USE" { print $$2; exit }' \
			$(HANDOFF)/$(1)/lsl.lef | grep -qx CLOCK \
			|| { echo "FAIL $(1): the abstract does not mark $$port as a clock pin"; exit 1; }; \
	done
	cp $(2) constraints/lsl_shift.sdc $(HANDOFF)/$(1)/
	for file in $(HANDOFF_FILES) $(notdir $(2)); do \
		[ -s $(HANDOFF)/$(1)/$$file ] || { echo "FAIL $(1): $$file is missing or empty"; exit 1; }; \
	done
	ls -l $(HANDOFF)/$(1)
endef

FAST_RESULTS := $(CURDIR)/build/fast/flow/orfs/results/asap7/lsl/base
LP_RESULTS := $(CURDIR)/build/lp/flow/orfs/results/asap7/lsl/base
COMPACT_RESULTS := $(CURDIR)/build/compact/flow/orfs/results/asap7/lsl/base
F7_RESULTS := $(CURDIR)/build/f7/flow/orfs/results/asap7/lsl/base

# Copies of a flow's final database beside its DEF, GDS and netlist
HANDOFF_ODB = mkdir -p $(HANDOFF)/logs/$(1) && cp $(2)/6_final.odb $(HANDOFF)/logs/$(1)/lsl.odb && \
	cp $(3)/lsl.def $(3)/lsl.gds $(3)/lsl.v $(HANDOFF)/logs/$(1)/

handoff: build/flow/final/lsl.gds $(CURDIR)/build/eco/final/lsl.gds fast-gds lp-gds $(CURDIR)/build/metal/final/lsl.gds compact-gds f7-gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs $(HANDOFF)/base $(HANDOFF)/border $(HANDOFF)/fast $(HANDOFF)/lp $(HANDOFF)/metal $(HANDOFF)/compact $(HANDOFF)/f7
	$(call HANDOFF_ODB,base,$(RESULTS),build/flow/final)
	$(call handoff_views,base,constraints/lsl_func.sdc,$(HANDOFF)/logs/base,signoff/lsl.toml,$(HANDOFF_BASE_SIGNOFF))
	$(call handoff_views,border,constraints/lsl_func.sdc,build/eco/final,signoff/lsl_eco.toml,$(HANDOFF_BORDER_SIGNOFF))
	$(call HANDOFF_ODB,fast,$(FAST_RESULTS),build/fast/final)
	$(call handoff_views,fast,constraints/lsl_fast_func.sdc,$(HANDOFF)/logs/fast,signoff/lsl_fast.toml,$(HANDOFF_FAST_SIGNOFF))
	$(call HANDOFF_ODB,lp,$(LP_RESULTS),build/lp/final)
	$(call handoff_views,lp,constraints/lsl_func.sdc,$(HANDOFF)/logs/lp,signoff/lsl_lp.toml,$(HANDOFF_LP_SIGNOFF))
	$(call handoff_views,metal,constraints/lsl_func.sdc,build/metal/final,signoff/lsl_metal.toml,$(HANDOFF_METAL_SIGNOFF))
	$(MAKE) --no-print-directory metal-mask-list MASK_LIST=$(HANDOFF)/metal/mask_list.txt
	$(call HANDOFF_ODB,compact,$(COMPACT_RESULTS),build/compact/final)
	$(call handoff_views,compact,constraints/lsl_func.sdc,$(HANDOFF)/logs/compact,signoff/lsl_compact.toml,$(HANDOFF_COMPACT_SIGNOFF))
	$(call HANDOFF_ODB,f7,$(F7_RESULTS),build/f7/final)
	$(call handoff_views,f7,constraints/lsl_func.sdc,$(HANDOFF)/logs/f7,signoff/lsl_f7.toml,$(HANDOFF_F7_SIGNOFF))

# Setup endpoints by family of the speed grade's plan, on the routed layout
# with its parasitics, or on the placed one (make families STAGE=3_place)
STAGE ?= 6_final
families: $(RESULTS)/$(STAGE).odb
	DB=$< SPEF=$(if $(filter 6_final,$(STAGE)),$(RESULTS)/6_final.spef) SDC=$(FUNC_SDC) BOUND_PS=$(or $(BOUND_PS),0) \
		PROPAGATED=$(if $(filter 2_% 3_%,$(STAGE)),0,1) \
		$(PNR_EXE) -exit scripts/timing_families.tcl > $(FLOW_BUILD)/families_$(STAGE).log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/families_$(STAGE).log; exit 1)
	grep -E "^(endpoints|family|worst|tns)" $(FLOW_BUILD)/families_$(STAGE).log

# Clock of each macro pin against its wrapper's flops at SS, TT and FF, on
# the routed layout with its parasitics, or on another stage with wires
# estimated (make macro-clocks STAGE=4_cts)
macro-clocks: $(RESULTS)/$(STAGE).odb
	for corner in SS TT FF; do \
		DB=$< CORNER=$$corner SDC=$(FUNC_SDC) SPEF=$(if $(filter 6_final,$(STAGE)),$(RESULTS)/6_final.spef) \
			$(PNR_EXE) -exit scripts/macro_clock_report.tcl > $(FLOW_BUILD)/macro_clocks_$(STAGE)_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_BUILD)/macro_clocks_$(STAGE)_$$corner.log; exit 1; }; \
		echo "== $$corner"; sed -n '/^macro /,/^PASS macro clocks/p' $(FLOW_BUILD)/macro_clocks_$(STAGE)_$$corner.log; \
	done

# Register bits and macro clock pins behind a clock gate, on the routed layout
gating-share: $(RESULTS)/6_final.odb
	DB=$< $(PNR_EXE) -exit scripts/clock_gating_share.tcl > $(FLOW_BUILD)/gating_share.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/gating_share.log; exit 1)
	grep "behind a clock gate" $(FLOW_BUILD)/gating_share.log
