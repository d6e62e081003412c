# lsl_top layout flow constraints: function mode with scan_en free, in ps and fF

# The sign-off holds scan_en at 0 in function mode and times it only at the
# 10 ns test clock. The flow leaves it free, so that the scan_en port gets a
# buffer and its tree to the shell's scan flops is repaired for hold, and
# the shell's shift paths get hold repair too.
source $::env(LSL_CONSTRAINTS)/lsl_top_func.sdc
unset_case_analysis [get_ports scan_en]

# test_mode is freed too. Held at 0, it makes the shell's reset bypass a
# constant net, which repair then leaves unbuffered, and in shift that net
# runs round the ring from the south to the slices at the limit of the
# cells' input slew (322 ps against 320 at SS). Freed, the net carries the
# reset pins' edges. test_mode itself is a constant in both sign-off modes,
# so the paths that start at it are not timed here.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# scan_en reaches the block's pin and every shell scan flop in both clock
# domains. Its tree gets the whole function period here, since the
# sign-off's own budget for it applies at the 10 ns test clock only.
set_input_delay {*}$core -max 0 [get_ports scan_en]

# scan_en also reaches the register port's scan flops. Each domain times it
# against its own clock, and the paths from the other clock's delay are cut,
# since scan_en is held steady around every capture edge.
set_input_delay {*}$port -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$port -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# With test_mode free, each reset pin also reaches the handshake outputs
# that its domain's reset gates, through the synchronizer's bypass. As in
# the shift constraints, such a pin-to-pin path carries both pins' budgets,
# so its bound is one period on top of them.
set_max_delay [expr {$clk_period + $other_budget + $stream_budget}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_ports {vo_valid s_axis_tready m_axis_tvalid}]
set_max_delay [expr {$reg_clk_period + 2 * $port_budget}] -ignore_clock_latency \
    -from [get_ports reg_rst_n] -to [get_ports reg_ack]
