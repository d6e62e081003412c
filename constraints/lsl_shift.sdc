# lsl scan test mode (shift and capture), in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 10000.0
set reg_clk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode: scan test, reset synchronizers bypassed
# scan_en is left free, so that shift (scan_in to SI), capture (D) and the
# scan_en tree itself (to every SE pin and every clock gate's test enable)
# are all timed at the 10 ns test clock. Only test_mode is held.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# clk: video in and out
set core [at_mean_arrival clk]
set video_budget [expr {0.50 * $clk_period}]
set video_in [get_ports {vi_valid vi_fs vi_ls vi_rgb[*]}]
set video_out [get_ports {vo_valid vo_fs vo_ls vo_rgb[*]}]
set_input_delay {*}$core -max $video_budget $video_in
set_input_delay {*}$core -min 0 $video_in
set_output_delay {*}$core -max $video_budget $video_out
set_output_delay {*}$core -min 0 $video_out

# clk: cell map streams
set stream_budget [expr {0.50 * $clk_period}]
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser s_axis_tdest m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max $stream_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_budget $stream_out
set_output_delay {*}$core -min 0 $stream_out

# clk: test and scan chains 0 to 14
set other_budget [expr {0.50 * $clk_period}]
set core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $other_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $other_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# reg_clk: register port and scan chain 15
set port [at_mean_arrival reg_clk]
set port_budget [expr {0.50 * $reg_clk_period}]
set port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set port_out [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$port -max $port_budget $port_in
set_input_delay {*}$port -min 0 $port_in
set_output_delay {*}$port -max $port_budget $port_out
set_output_delay {*}$port -min 0 $port_out

# Asynchronous resets
# Both resets are asserted asynchronously and released through their
# synchronizers, so they have no input delay. Their paths are bounded to
# one period of their clock instead, and their hold checks are cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
# Both clocks are the same 10 ns test clock here, but the reg_clk tree is
# about 110 ps shorter than the clk tree at FF. A capture that pulses both
# clocks therefore races from u_reg_port.core_* into
# u_regs.u_request_sync.stage1 and u_regs.access_*, and that hold is neither
# timed nor repaired, so capture must pulse one clock at a time (integration
# notes, Scan test). The setup bound of one shift period also covers the core
# reset reaching the reg_clk flops through the synchronizer bypass.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
