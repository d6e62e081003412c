# lsl_top function mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 941.176
set reg_clk_period 4000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode: scan off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clk: video in and out
set core [at_mean_arrival clk]
set video_budget [expr {0.40 * $clk_period}]
set video_in [get_ports {vi_valid vi_fs vi_ls vi_rgb[*]}]
set video_out [get_ports {vo_valid vo_fs vo_ls vo_rgb[*]}]
set_input_delay {*}$core -max $video_budget $video_in
set_input_delay {*}$core -min 0 $video_in
set_output_delay {*}$core -max $video_budget $video_out
set_output_delay {*}$core -min 0 $video_out

# clk: cell map streams
set stream_budget [expr {0.55 * $clk_period}]
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser s_axis_tdest m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core -max $stream_budget $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max $stream_budget $stream_out
set_output_delay {*}$core -min 0 $stream_out

# clk: test, the block's chains 0 to 14 and the shell's chain 16
set other_budget [expr {0.50 * $clk_period}]
set core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16]}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16]}]
set_input_delay {*}$core -max $other_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $other_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# reg_clk: register port, the block's chain 15 and the shell's chain 17
set port [at_mean_arrival reg_clk]
set port_budget [expr {0.50 * $reg_clk_period}]
set port_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15] scan_in[17]}]
set port_out [get_ports {reg_ack reg_rdata[*] scan_out[15] scan_out[17]}]
set_input_delay {*}$port -max $port_budget $port_in
set_input_delay {*}$port -min 0 $port_in
set_output_delay {*}$port -max $port_budget $port_out
set_output_delay {*}$port -min 0 $port_out

# Asynchronous resets
# Both resets are asserted asynchronously, at the shell's synchronizers and
# at the block's, and released through them. The block's model gives each
# reset pin a setup check, which the timer counts as unconstrained unless a
# clock starts the path, so each reset gets its own clock's budget here,
# from the clock's edge at the pin rather than from the mean arrival, since
# the bound below ignores clock latency. Its paths are then bounded to one
# period of that clock, and their hold checks are cut.
set_input_delay -clock clk -max $other_budget [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max $port_budget [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
