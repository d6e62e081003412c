# lsl layout flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lsl
export DESIGN_NICKNAME = lsl
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/lsl.v
export LSL_CONSTRAINTS = $(PROJECT_DIR)/constraints
export SDC_FILE = $(LSL_CONSTRAINTS)/lsl_flow.sdc

# Libraries: three thresholds, RVT first for taps, ties and fill
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: the outline is derived in the specification, Floorplan
export DIE_AREA = 0 0 223.02 140.13
export CORE_AREA = 1.08 1.08 221.94 139.05
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Clock tree
# Timing repair runs in the post-tree hook, after the constraints are read
# again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LSL_SDC = $(LSL_CONSTRAINTS)/lsl_flow.sdc
export SETUP_SLACK_MARGIN = 10
# Hold repair margin: extracted hold at FF comes out up to 17 ps below the
# flow's estimate at the scan_in chain heads, where the scan_in wires run
# side by side to the first flops (lsl_compact at scan_in[12] in run R36,
# the base at scan_in[10] in run R38: -1.9 ps with 15 ps of margin)
export HOLD_SLACK_MARGIN = 25

# Global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
