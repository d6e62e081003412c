# Before the clock tree: clock wires estimated on M5

# The block's clk and reg_clk pins stay on their nets, so the tree builder
# takes each as a sink with its model's insertion delay.
set_wire_rc -clock -layer M5

# Hold at the block's inputs with ideal clocks, for the record
estimate_parasitics -placement
report_worst_slack -min
