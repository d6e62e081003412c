# Before the trial top's final report: resistance of the top mesh and of Pad

source [file join [file dirname [info script]] final_pre.tcl]

# Neither the platform nor the extraction rules give Pad or V9 a
# resistance, so Pad is taken as M9 and V9 as V8
set_layer_rc -layer Pad -resistance 8.9e-3
set_layer_rc -via V9 -resistance 6.3e-3
