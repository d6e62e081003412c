# lsl_fast layout flow settings: the base's floorplan, pins, grid and
# clock tree scripts, with the grade's netlist and constraints

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fast/flow/synth/lsl.v
export SDC_FILE = $(LSL_CONSTRAINTS)/lsl_fast_flow.sdc
export LSL_SDC = $(LSL_CONSTRAINTS)/lsl_fast_flow.sdc
