# Border ECO with the team's tools: synthesis of the patched RTL, the layout
# run, the GDS merge and the equivalence job

ECO_PNR := $(shell command -v laypnr)
ECO_ORFS := $(ECO_DIR)/orfs

# Synthesis of the patched RTL, with the base's script
$(ECO_DIR)/synth/lsl.v: tools/synth.tcl constraints/lsl_func.sdc $(ECO_SRC)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(FEATHER_ROWS) $(ECO_RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -30 $(@D)/synth.log; exit 1)

# Netlist of the routed base
$(ECO_DIR)/analysis/base.v: $(ECO_BASE)
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $@.tcl
	$(ECO_PNR) -exit $@.tcl > $@.log 2>&1 || (cat $@.log; exit 1)

# The ECO on the routed base
$(ECO_OUT)/lsl.def: eco/border_eco.tcl $(ECO_DIR)/analysis/patch.tcl $(ECO_BASE)
	rm -rf $(ECO_OUT) && mkdir -p $(ECO_OUT)
	ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_DIR)/analysis/patch.tcl ECO_OUT=$(ECO_OUT) ECO_THREADS=$(ECO_THREADS) \
		ECO_FILL_CELLS="$(ECO_FILL_CELLS)" $(ECO_PNR) -exit eco/border_eco.tcl > $(ECO_OUT)/eco.log 2>&1 \
		|| (tail -30 $(ECO_OUT)/eco.log; exit 1)
	head -8 $(ECO_OUT)/eco_counts.txt

# GDS from the flow's merge, in a work folder of its own
$(ECO_OUT)/lsl.gds: $(ECO_OUT)/lsl.def
	mkdir -p $(ECO_ORFS)/results/asap7/lsl/base $(ECO_ORFS)/logs/asap7/lsl/base
	cp $< $(ECO_ORFS)/results/asap7/lsl/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_ORFS) OPENROAD_EXE=$(ECO_PNR) NUM_CORES=$(ECO_THREADS) do-gds \
		> $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	cp $(ECO_ORFS)/results/asap7/lsl/base/6_final.gds $@

# Setup and hold of the base and the ECO at both corners
eco-timing: $(ECO_OUT)/lsl.def
	mkdir -p $(ECO_DIR)/timing
	for corner in slow fast; do \
		for layout in base:$(ECO_BASE) eco:$(ECO_OUT)/lsl.odb; do \
			ECO_CORNER=$$corner ECO_DB=$${layout#*:} ECO_SDC=$(CURDIR)/constraints/lsl_func.sdc \
				$(ECO_PNR) -exit eco/eco_timing.tcl > $(ECO_DIR)/timing/$${layout%%:*}_$$corner.log 2>&1 || exit 1; \
			printf '%-5s %-5s ' $${layout%%:*} $$corner; grep -E '^(worst slack|tns)' $(ECO_DIR)/timing/$${layout%%:*}_$$corner.log | tr '\n' ' '; echo; \
		done; \
	done

# Reference of the patched RTL, without the scan outputs
ECO_REF_LIBS := $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28,$(ECO_LIB_DIR)/$(macro).lib)

$(ECO_DIR)/equiv/ref/ref.v: $(ECO_SRC)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn ref --top lsl -G FEATHER_ROWS=$(FEATHER_ROWS) --remove-port scan_out -o $@ \
		$(foreach lib,$(ECO_REF_LIBS),--lib $(lib)) --findings $(@D)/ref.findings $(ECO_RTL) \
		> $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; exit 1)

# The base's equivalence job in its own folder. The checker refuses links
# and inputs in its working folder, so the inputs go one level down.
# Arguments: job name, netlist. Leaves the exit code in $$status.
define eco_equivalence
	set -e; run=$$(realpath $(ECO_DIR))/equiv/$(1); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(ECO_DIR)/equiv/ref/ref.v $(ECO_DIR)/equiv/ref/ref.v.boxes $$run/in/; \
	cp $(2) $$run/in/netlist.v; \
	cp -r $(ECO_DIR)/synth/stages $$run/in/stages; \
	sed -e 's|@LIB_DIR@|$(ECO_LIB_DIR)|g' tools/eqcheck.yaml > $$run/job.yaml; \
	cd $$run; status=0; \
	eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" eqcheck.log | cut -c1-300 || tail -20 eqcheck.log; \
	echo "eqcheck exit $$status, $$SECONDS s"
endef

eco-equivalence-run: $(ECO_OUT)/lsl.def $(ECO_DIR)/equiv/ref/ref.v $(ECO_DIR)/synth/lsl.v
	$(call eco_equivalence,border,$(ECO_OUT)/lsl_func.v); exit $$status

# The same job on a copy of the ECO netlist whose m_axis_tvalid port buffer
# is an inverter: only a finding of inequality (exit 1) passes
eco-equivalence-fault: $(ECO_OUT)/lsl.def $(ECO_DIR)/equiv/ref/ref.v $(ECO_DIR)/synth/lsl.v
	mkdir -p $(ECO_DIR)/equiv/fault_netlist
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_(\w+)( \S+ \(\.A\(\S+\),\s+\.Y\(m_axis_tvalid\)\);)/INVx2_ASAP7_75t_$$1$$2/' \
		$(ECO_OUT)/lsl_func.v > $(ECO_DIR)/equiv/fault_netlist/netlist.v
	diff $(ECO_OUT)/lsl_func.v $(ECO_DIR)/equiv/fault_netlist/netlist.v; [ $$? -eq 1 ]
	$(call eco_equivalence,border_fault,$(ECO_DIR)/equiv/fault_netlist/netlist.v); [ $$status -eq 1 ]
