# lsl_fast layout flow settings: the base's floorplan, pins, grid and
# clock tree scripts, with the grade's netlist and constraints

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fast/flow/synth/lsl.v
export SDC_FILE = $(LSL_CONSTRAINTS)/lsl_fast_flow.sdc
export LSL_SDC = $(LSL_CONSTRAINTS)/lsl_fast_flow.sdc

# The base's clock tree hooks, and a stronger driver for the leaves that
# carry both clock pins of a register file (flow/fast_cts_post.tcl)
export POST_CTS_TCL = $(FLOW_DIR)/fast_cts_post.tcl
