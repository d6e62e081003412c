# After the clock tree: arrivals at the block, timing repair

source [file join [file dirname [info script]] top_block.tcl]

set block [ord::get_db_block]

# Constraints again, so that port delays count from the mean arrival of the tree
set ::clock_tree_built 1
source $::env(LSL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at the block's clock pins and the hold at its inputs, before
# any repair: a balanced tree leaves only ordinary hold margins to mend
set lsl [find_block_instance]
foreach pin {clk reg_clk} {
    report_checks -path_delay min -to [get_pins [$lsl getName]/$pin] -format full_clock_expanded -unconstrained
}
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -through [get_pins -of_objects [get_cells [$lsl getName]] -filter "direction == input"] -group_path_count 5

# Setup and hold repair at both corners, counting the hold buffers
set cells_before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "Cells added by timing repair: [expr {[llength [$block getInsts]] - $cells_before}]"
report_worst_slack -max
report_worst_slack -min
