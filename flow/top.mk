# lsl_top layout flow settings: the block hardened in a ring of shell rows

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = lsl_top
export DESIGN_NICKNAME = lsl_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/top/synth/lsl_top.v
export LSL_CONSTRAINTS = $(PROJECT_DIR)/constraints
export SDC_FILE = $(LSL_CONSTRAINTS)/lsl_top_flow.sdc

# Libraries: the block's cell rules, and u_lsl through its hand-off views
export ASAP7_USE_VT = RVT LVT SLVT
LSL_HANDOFF ?= $(PROJECT_DIR)/build/handoff/base
export ADDITIONAL_LEFS = $(LSL_HANDOFF)/lsl.lef
export ADDITIONAL_LIBS = $(LSL_HANDOFF)/lsl_SS.lib
export ADDITIONAL_GDS = $(LSL_HANDOFF)/lsl.gds
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LSL_HANDOFF)/lsl_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LSL_HANDOFF)/lsl_FF.lib
export GDS_ALLOW_EMPTY = fake.*

# Stream: the platform's layer map has no Pad, so the top streams with its own
export GDS_LAYER_MAP = $(FLOW_DIR)/top_layers.map

# Floorplan: the ring's depths west, east, north and south and the halo
# are derived in the specification, Trial top
export DIE_AREA = 0 0 244.35 157.41
export CORE_AREA = 1.08 1.08 243.27 156.33
export LSL_RING = 6.696 8.154 7.56 3.24
export LSL_RING_HALO = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top_floorplan.tcl
export MACRO_ROWS_HALO_X = $(LSL_RING_HALO)
export MACRO_ROWS_HALO_Y = $(LSL_RING_HALO)
export MACRO_PLACE_HALO = $(LSL_RING_HALO) $(LSL_RING_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/top_pdn_post.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/top_scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LSL_SDC = $(LSL_CONSTRAINTS)/lsl_top_flow.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Global and detailed routing
# The repair after global routing put in 711 hold buffers for 65 endpoints
# that missed by 3 ps at most, so it is left out, and the tree's repair
# keeps 10 ps of hold in hand instead.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top_final_pre.tcl
