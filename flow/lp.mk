# lsl_lp layout flow settings: the base's floorplan, pins and grid, and
# clock tree hooks that hang each macro clock gate on the tree

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lp/flow/synth/lsl.v
export PRE_CTS_TCL = $(FLOW_DIR)/lp_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/lp_cts_post.tcl
