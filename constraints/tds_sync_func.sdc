source /opt/signoff/sdc.tcl
set core_period 12.207
set fe_period 97.656
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
source constraints/tds_sync_common.sdc

# crossings are bounded by one core period
set crossing_bound 12.207

# front-end to core: the Gray write pointer, the FIFO words read two synchronizer stages later, and the synchronized front-end reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# core to front end: the Gray read pointer and the synchronized core reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# scan shift disabled, so the scan multiplexers pass functional data
set_case_analysis 0 [get_ports scan_en]
# test mode off, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]

# symbol bus
set_input_delay {*}$core -max 5.5 [get_ports {sym_in_valid sym_in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sym_in_valid sym_in_data[*]}]
set_output_delay {*}$core -max 5.5 [get_ports {sym_out_valid sym_out_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {sym_out_valid sym_out_data[*]}]

# packets
set packet_inputs [get_ports {pkt_in_valid pkt_in_last pkt_in_data[*] pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data[*]}]
set_input_delay {*}$core -max 6.7 $packet_inputs
set_input_delay {*}$core -min 0.0 $packet_inputs
set_output_delay {*}$core -max 6.7 $packet_outputs
set_output_delay {*}$core -min 0.0 $packet_outputs

# joint detector
set detector_outputs [get_ports {jd_smp_valid jd_smp_phase jd_smp_data[*] jd_est_valid jd_est_last jd_est_data[*]}]
set_input_delay {*}$core -max 4.9 [get_ports jd_est_ready]
set_input_delay {*}$core -min 0.0 [get_ports jd_est_ready]
set_output_delay {*}$core -max 4.9 $detector_outputs
set_output_delay {*}$core -min 0.0 $detector_outputs

# crystal loop and frame timer
set loop_outputs [get_ports {xo_valid xo_word[*] ft_valid ft_word[*]}]
set_output_delay {*}$core -max 6.1 $loop_outputs
set_output_delay {*}$core -min 0.0 $loop_outputs

# front end
set_input_delay {*}$fe -max 39.0 [get_ports {fe_valid fe_data[*]}]
set_input_delay {*}$fe -min 0.0 [get_ports {fe_valid fe_data[*]}]

# test ports, chain 15 on the front-end clock
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.2 * $core_period}] $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max [expr {0.2 * $core_period}] $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$fe -max [expr {0.2 * $fe_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fe -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fe -max [expr {0.2 * $fe_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fe -min 0.0 [get_ports {scan_out[15]}]

# resets are asserted asynchronously and released through the synchronizers, so the ports get a bound and no budget
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n}]
# no hold relation for an asynchronous assertion
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n}]
