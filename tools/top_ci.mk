# Early views of the placed base for the trial top in CI, where no routed
# block and no sign-off parasitics exist. The top is synthesized against
# them and given to the early sign-off with its views pointed here.
TOP_CI_VIEWS := $(CURDIR)/build/top-ci/views

$(TOP_CI_VIEWS)/lsl_SS.lib: $(RESULTS)/3_place.odb flow/early_views.tcl constraints/lsl_func.sdc
	rm -rf $(TOP_CI_VIEWS) && mkdir -p $(TOP_CI_VIEWS)
	grep -v set_driving_cell constraints/lsl_func.sdc > $(TOP_CI_VIEWS)/views.sdc
	for corner in SS TT FF; do \
		THREADS=4 CORNER=$$corner DB=$(RESULTS)/3_place.odb SDC=$(TOP_CI_VIEWS)/views.sdc OUT=$(TOP_CI_VIEWS) \
			$(PNR_EXE) -exit flow/early_views.tcl > $(TOP_CI_VIEWS)/$$corner.log 2>&1 \
			|| { tail -20 $(TOP_CI_VIEWS)/$$corner.log; exit 1; }; \
	done
	for file in lsl.lef lsl_SS.lib lsl_TT.lib lsl_FF.lib; do \
		[ -s $(TOP_CI_VIEWS)/$$file ] || { echo "FAIL early views: $$file is missing or empty"; exit 1; }; \
	done

top-ci-views: $(TOP_CI_VIEWS)/lsl_SS.lib

# Flat timing of the trial top against its timing by the block's models,
# with the router's timer, which joins the parasitics across the block's
# edge (OpenROAD's own left 163 boundary nets partly annotated)
top-flat-timing:
	TIMER=$(PNR_EXE) OUT=build/flat-timing bash scripts/flat_timing.sh
