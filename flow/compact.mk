# lsl_compact layout flow settings: the base's netlist, floorplan, pin, grid,
# spare and tree scripts in the derivative's outline (specification, Compact
# derivative)

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Release 1.0's synthesized netlist, as the base's flow makes it
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/lsl.v

# Outline: the base's width and macro band, 433 rows of core
export DIE_AREA = 0 0 223.02 119.07
export CORE_AREA = 1.08 1.08 221.94 117.99

# Floorplan check: the derivative's die aspect ratio and utilization
export LSL_DIE_ASPECT = 1.4 2.0
export LSL_UTILIZATION = 60 75

# The object table 0.54 um (two rows) lower than in the base, so that the
# stacked M6 strap pair crosses its bottom edge as in the base: at the
# base's 8.0 um its VSS reached M9 only through the unstacked strap at its
# top edge, and dropped 8.43% (run R17)
export LSL_OBJECTS_DROP = 8.54

# The base's clock tree hooks, and a stronger driver for the leaves that
# carry both clock pins of a register file (flow/compact_cts_post.tcl)
export POST_CTS_TCL = $(FLOW_DIR)/compact_cts_post.tcl
