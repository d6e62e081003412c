# lsl_f7 layout flow settings: the seven-row feather derivative on the
# base's floorplan, pins, macro places, grid and tree plan

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/f7/flow/synth/lsl.v
