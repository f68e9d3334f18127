# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift holds scan_en high, and test_mode high so that every reset follows its pin
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# scan chains, 0 to 6 on clk and 7 on cfg_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.1 $clk_scan_in
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$cfg_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.1 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# functional ports on clk
set clk_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser m_axis_tready}]
set clk_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_in
set_input_delay {*}$clk_outside -min 0.1 $clk_in
set_output_delay {*}$clk_outside -max 10.0 $clk_out
set_output_delay {*}$clk_outside -min 0.0 $clk_out

# register port on cfg_clk
set cfg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set cfg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_in
set_input_delay {*}$cfg_outside -min 0.1 $cfg_in
set_output_delay {*}$cfg_outside -max 10.0 $cfg_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_out

# asynchronous resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
# With test_mode high each reset pin drives its flops directly and asserts without a clock, so the
# assertion wire gets a bound of half the shift period.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n cfg_rst_n}]
# both resets stay high while the chains shift and are asynchronous to the tester, so there is no hold check
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# clk and cfg_clk crossings
# The chains never cross between the clocks, and the functional crossings keep the bound of
# functional mode relaxed to half the shift period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk] -to [get_clocks cfg_clk]
# same bound towards clk
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks cfg_clk] -to [get_clocks clk]
# no hold check across the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# no hold check across the two clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
