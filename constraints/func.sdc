# clocks
create_clock -name clk -period 8.000 [get_ports clk]
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode is held low outside test, so the reset bypass of the synchronizers is left untimed here
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# downconverter stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser}]
set_input_delay {*}$clk_outside -max 3.4 $stream_in
set_input_delay {*}$clk_outside -min 0.1 $stream_in

# trace detector stream
set_input_delay {*}$clk_outside -max 4.25 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.1 [get_ports m_axis_tready]
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$clk_outside -max 4.25 $stream_out
set_output_delay {*}$clk_outside -min 0.0 $stream_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 11.0 $register_in
set_input_delay {*}$cfg_outside -min 0.1 $register_in
set_output_delay {*}$cfg_outside -max 11.0 $register_out
set_output_delay {*}$cfg_outside -min 0.0 $register_out

# scan ports, chains 0 to 6 on clk and chain 7 on cfg_clk
set_input_delay {*}$clk_outside -max 4.25 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.1 [get_ports scan_en]
set_input_delay {*}$cfg_outside -max 4.25 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0.1 -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -max 4.25 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$cfg_outside -max 4.25 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.1 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 4.25 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$cfg_outside -max 4.25 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
# Each reset asserts without a clock and is released through a two-flop synchronizer, so the
# assertion wire gets a bound of one clk period, 8.000 ns at 125 MHz: the assertion then reaches every
# flop within the cycle in which it arrives (Specification, section Speed grades).
set_max_delay -ignore_clock_latency 8.000 -from [get_ports {rst_n cfg_rst_n}]
# the synchronizers take the release, so there is no hold check
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk crossings
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or is a register bridge
# word that stays still while its request or acknowledge passes one, so it gets a bound of one clk period,
# 8.000 ns at 125 MHz: a word then settles within the shorter of the two periods, before the first edge
# of either clock that can sample it after its synchronized request or acknowledge (Specification,
# section Speed grades).
set_max_delay -ignore_clock_latency 8.000 -from [get_clocks clk] -to [get_clocks cfg_clk]
# same bound towards clk, one clk period of 8.000 ns
set_max_delay -ignore_clock_latency 8.000 -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
