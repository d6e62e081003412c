# Synthesis, layout and equivalence with the team's tools

FLOW_BUILD := $(CURDIR)/build/flow
SYNTH_DIR := $(FLOW_BUILD)/synth
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/lsl/base
PNR_EXE := $(shell command -v laypnr)
FLOW_THREADS ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
	SKIP_REPORT_METRICS=1 \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Synthesis
$(SYNTH_DIR)/lsl.v: tools/synth.tcl constraints/lsl_func.sdc design.json $(RTL_FILES)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(FEATHER_ROWS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(SYNTH_DIR)/synth.log || true

# The flow takes this netlist as given, so its later results go with it
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/lsl.v
	rm -rf $(ORFS_WORK)
	mkdir -p $(RESULTS)
	cp $< $@
	cp constraints/lsl_func.sdc $(RESULTS)/1_2_yosys.sdc

# Layout steps of the flow
# The flow does not see our hooks change, so a step starts from clean results
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(FLOW_SCRIPTS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(ORFS) place

%.def: %.odb
	echo 'read_db $<; write_def $@' > $@.tcl
	$(PNR_EXE) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# Netlist of a layout step, without taps and fill
%.v: %.odb
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(PNR_EXE) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# The placed netlist without the scan outputs, which the RTL ties low, and
# without the spare cells, which drive nothing
$(RESULTS)/3_place_func.v: $(RESULTS)/3_place.odb
	echo 'read_db $<; set block [ord::get_db_block]; foreach port [$$block getBTerms] { if {[string match scan_out* [$$port getName]]} { odb::dbBTerm_destroy $$port } }; foreach inst [$$block getInsts] { if {[string match spare_* [$$inst getName]]} { $$inst setDoNotTouch 0; odb::dbInst_destroy $$inst } }; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(PNR_EXE) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# Equivalence of the placed netlist with the RTL. The checker refuses links
# and inputs in its own folder, so it runs in the real build folder with
# its inputs one level down.
EQ_DIR = $(realpath $(CURDIR)/build)/flow/eqcheck
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REF_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(LIB_DIR)/$(macro).lib)
equivalence-run: $(RESULTS)/3_place_func.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top lsl --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(foreach lib,$(REF_LIBS),--lib $(lib)) \
		--findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| (cat $(EQ_DIR)/ref.log; exit 1)
	cp $< $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIB_DIR@|$(FLOW_HOME)/platforms/asap7/lib/NLDM|g' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status

# Timing and congestion of the placed design
place-report: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) REPORT=$(FLOW_BUILD)/reports $(PNR_EXE) -exit flow/report_place.tcl > $(FLOW_BUILD)/report_place.log 2>&1 \
		|| (tail -20 $(FLOW_BUILD)/report_place.log; exit 1)
	cat $(FLOW_BUILD)/reports/wns.txt
