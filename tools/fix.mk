# Functional fixes with the team's tools: synthesis of the patched RTL, the
# spare list, the layout run, the GDS merge, timing, the equivalence job and
# the hand-off folder

FIX_PNR := $(shell command -v laypnr)
FIX_ORFS := $(FIX_DIR)/orfs

# Synthesis of the patched RTL, with the base's script
$(FIX_DIR)/synth/lsl.v: tools/synth.tcl constraints/lsl_func.sdc $(FIX_SRC)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(FEATHER_ROWS) $(FIX_RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -30 $(@D)/synth.log; exit 1)

# Spares of the border change's database, used or free, before the run
$(FIX_DIR)/analysis/free_spares.txt: eco/fix_spares.tcl $(ECO_OUT)/lsl.def build/flow/final/lsl.def
	mkdir -p $(@D)
	FIX_BASE=$(FIX_BASE) FIX_START_DEF=build/flow/final/lsl.def FIX_SPARES=$@ \
		$(FIX_PNR) -exit eco/fix_spares.tcl > $@.log 2>&1 || (cat $@.log; exit 1)
	grep -A12 '^Free spares by group' $@

# The ECO on the border change's routed database
$(FIX_OUT)/lsl.def: eco/fix_eco.tcl $(FIX_DIR)/analysis/patch.tcl $(FIX_DIR)/analysis/free_spares.txt $(ECO_OUT)/lsl.def
	rm -rf $(FIX_OUT) && mkdir -p $(FIX_OUT)
	FIX_BASE=$(FIX_BASE) FIX_PATCH=$(FIX_DIR)/analysis/patch.tcl FIX_SPARES=$(FIX_DIR)/analysis/free_spares.txt \
		FIX_OUT=$(FIX_OUT) FIX_THREADS=$(FIX_THREADS) FIX_FILL_CELLS="$(ECO_FILL_CELLS)" \
		$(FIX_PNR) -exit eco/fix_eco.tcl > $(FIX_OUT)/eco.log 2>&1 \
		|| (tail -30 $(FIX_OUT)/eco.log; exit 1)
	head -9 $(FIX_OUT)/eco_counts.txt

$(FIX_OUT)/lsl.odb $(FIX_OUT)/lsl.v $(FIX_OUT)/lsl_func.v: $(FIX_OUT)/lsl.def ;

# GDS from the flow's merge, in a work folder of its own
$(FIX_OUT)/lsl.gds: $(FIX_OUT)/lsl.def
	mkdir -p $(FIX_ORFS)/results/asap7/lsl/base $(FIX_ORFS)/logs/asap7/lsl/base
	cp $< $(FIX_ORFS)/results/asap7/lsl/base/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(FIX_ORFS) OPENROAD_EXE=$(FIX_PNR) NUM_CORES=$(FIX_THREADS) do-gds \
		> $(FIX_DIR)/gds.log 2>&1 || (tail -20 $(FIX_DIR)/gds.log; exit 1)
	cp $(FIX_ORFS)/results/asap7/lsl/base/6_final.gds $@

# Setup and hold of the border change and the revision at both corners
fix-timing: $(FIX_OUT)/lsl.def
	mkdir -p $(FIX_DIR)/timing
	for corner in slow fast; do \
		for layout in border:$(ECO_OUT)/lsl.odb fix:$(FIX_OUT)/lsl.odb; do \
			ECO_CORNER=$$corner ECO_DB=$${layout#*:} ECO_SDC=$(CURDIR)/constraints/lsl_func.sdc \
				$(FIX_PNR) -exit eco/fix_timing.tcl \
				> $(FIX_DIR)/timing/$${layout%%:*}_$$corner.log 2>&1 || exit 1; \
			printf '%-6s %-5s ' $${layout%%:*} $$corner; grep -E '^(worst slack|tns)' $(FIX_DIR)/timing/$${layout%%:*}_$$corner.log | tr '\n' ' '; echo; \
		done; \
	done

# Reference of the patched RTL, without the scan outputs
$(FIX_DIR)/equiv/ref/ref.v: $(FIX_SRC)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn ref --top lsl -G FEATHER_ROWS=$(FEATHER_ROWS) --remove-port scan_out -o $@ \
		$(foreach lib,$(ECO_REF_LIBS),--lib $(lib)) --findings $(@D)/ref.findings $(FIX_RTL) \
		> $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; exit 1)

# The layout keeps the border change's register cells and names, and a
# register whose reset value changed is renamed in a copy as synthesis of
# the patched RTL names it, since the checker pairs registers by name
FIX_EQ_NETLIST := $(FIX_DIR)/equiv/netlist.v
$(FIX_EQ_NETLIST): $(FIX_OUT)/lsl_func.v $(FIX_DIR)/synth/lsl.v eco/match_registers.py
	mkdir -p $(@D)
	python3 eco/match_registers.py $(FIX_OUT)/lsl_func.v $(FIX_DIR)/synth/lsl.v $@

# The base's equivalence job in a folder of the revision's own. The checker
# refuses links and inputs in its working folder, so the inputs go one
# level down. Arguments: job name, netlist. Leaves the exit code in $$status.
define fix_equivalence
	set -e; run=$$(realpath $(FIX_DIR))/equiv/$(1); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(FIX_DIR)/equiv/ref/ref.v $(FIX_DIR)/equiv/ref/ref.v.boxes $$run/in/; \
	cp $(2) $$run/in/netlist.v; \
	cp -r $(FIX_DIR)/synth/stages $$run/in/stages; \
	sed -e 's|@LIB_DIR@|$(ECO_LIB_DIR)|g' tools/eqcheck.yaml > $$run/job.yaml; \
	cd $$run; status=0; \
	eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" eqcheck.log | cut -c1-300 || tail -20 eqcheck.log; \
	echo "eqcheck exit $$status, $$SECONDS s"
endef

fix-equivalence-run: $(FIX_EQ_NETLIST) $(FIX_DIR)/equiv/ref/ref.v $(FIX_DIR)/synth/lsl.v
	$(call fix_equivalence,fix,$(FIX_EQ_NETLIST)); exit $$status

# The same job on a copy of the netlist whose m_axis_tvalid port buffer is
# an inverter: only a finding of inequality (exit 1) passes
fix-equivalence-fault: $(FIX_EQ_NETLIST) $(FIX_DIR)/equiv/ref/ref.v $(FIX_DIR)/synth/lsl.v
	mkdir -p $(FIX_DIR)/equiv/fault_netlist
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_(\w+)( \S+ \(\.A\(\S+\),\s+\.Y\(m_axis_tvalid\)\);)/INVx2_ASAP7_75t_$$1$$2/' \
		$(FIX_EQ_NETLIST) > $(FIX_DIR)/equiv/fault_netlist/netlist.v
	diff $(FIX_EQ_NETLIST) $(FIX_DIR)/equiv/fault_netlist/netlist.v; [ $$? -eq 1 ]
	$(call fix_equivalence,fix_fault,$(FIX_DIR)/equiv/fault_netlist/netlist.v); [ $$status -eq 1 ]

# Hand-off folder of the revision, from the parasitics of its sign-off. The
# release's make handoff empties build/handoff, so this runs after it.
HANDOFF_FIX_SIGNOFF ?= build/signoff-fix
fix-handoff: $(FIX_OUT)/lsl.def $(FIX_OUT)/lsl.gds
	rm -rf $(HANDOFF)/fix && mkdir -p $(HANDOFF)/fix $(HANDOFF)/logs
	$(call handoff_views,fix,constraints/lsl_func.sdc,build/fix/final,signoff/lsl_fix.toml,$(HANDOFF_FIX_SIGNOFF))
