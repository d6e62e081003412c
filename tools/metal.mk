# Metal-only revision with the team's tools: synthesis of the patched RTL
# and the equivalence job on the revision's netlist

# Synthesis of the patched RTL, with the base's script
$(METAL_DIR)/synth/lsl.v: tools/synth.tcl constraints/lsl_func.sdc $(METAL_SRC)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl $(@D) $(FEATHER_ROWS) $(METAL_RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -30 $(@D)/synth.log; exit 1)

# Reference of the patched RTL, without the scan outputs
$(METAL_DIR)/equiv/ref/ref.v: $(METAL_SRC)/.patched
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn ref --top lsl -G FEATHER_ROWS=$(FEATHER_ROWS) --remove-port scan_out -o $@ \
		$(foreach lib,$(REF_LIBS),--lib $(lib)) --findings $(@D)/ref.findings $(METAL_RTL) \
		> $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; exit 1)

# The base's equivalence job in a folder of the revision's own. The checker
# refuses links and inputs in its working folder, so the inputs go one
# level down. Arguments: job name, netlist. Leaves the exit code in $$status.
define metal_equivalence
	set -e; run=$$(realpath $(METAL_DIR))/equiv/$(1); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(METAL_DIR)/equiv/ref/ref.v $(METAL_DIR)/equiv/ref/ref.v.boxes $$run/in/; \
	cp $(2) $$run/in/netlist.v; \
	cp -r $(METAL_DIR)/synth/stages $$run/in/stages; \
	sed -e 's|@LIB_DIR@|$(LIB_DIR)|g' tools/eqcheck.yaml > $$run/job.yaml; \
	cd $$run; status=0; \
	eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E "Verdict|diagnosis" eqcheck.log | cut -c1-300 || tail -20 eqcheck.log; \
	echo "eqcheck exit $$status, $$SECONDS s"
endef

# The revision's final netlist, without scan outputs and spares, which the
# layout writes beside its DEF, unless METAL_NETLIST names another
METAL_NETLIST ?= $(METAL_OUT)/lsl_func.v
METAL_JOB ?= metal

$(METAL_OUT)/lsl_func.v: $(METAL_OUT)/lsl.def ;

# The revision keeps the base's register cells and names, and a register
# whose reset value changed is renamed in a copy as synthesis of the
# patched RTL names it, since the checker pairs registers by name
METAL_EQ_NETLIST := $(METAL_DIR)/equiv/netlist.v
$(METAL_EQ_NETLIST): $(METAL_NETLIST) $(METAL_DIR)/synth/lsl.v eco/match_registers.py
	mkdir -p $(@D)
	python3 eco/match_registers.py $(METAL_NETLIST) $(METAL_DIR)/synth/lsl.v $@

metal-equivalence: $(METAL_EQ_NETLIST) $(METAL_DIR)/equiv/ref/ref.v $(METAL_DIR)/synth/lsl.v
	$(call metal_equivalence,$(METAL_JOB),$(METAL_EQ_NETLIST)); exit $$status

# The same job on a copy of the netlist whose m_axis_tvalid port buffer is
# an inverter: only a finding of inequality (exit 1) passes
metal-equivalence-fault: $(METAL_EQ_NETLIST) $(METAL_DIR)/equiv/ref/ref.v $(METAL_DIR)/synth/lsl.v
	mkdir -p $(METAL_DIR)/equiv/fault_netlist
	perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_(\w+)( \S+ \(\.A\(\S+\),\s+\.Y\(m_axis_tvalid\)\);)/INVx2_ASAP7_75t_$$1$$2/' \
		$(METAL_EQ_NETLIST) > $(METAL_DIR)/equiv/fault_netlist/netlist.v
	diff $(METAL_EQ_NETLIST) $(METAL_DIR)/equiv/fault_netlist/netlist.v; [ $$? -eq 1 ]
	$(call metal_equivalence,$(METAL_JOB)_fault,$(METAL_DIR)/equiv/fault_netlist/netlist.v); [ $$status -eq 1 ]
