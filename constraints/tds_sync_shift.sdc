source /opt/signoff/sdc.tcl
set core_period 50.0
set fe_period 50.0
source constraints/tds_sync_clocks.sdc

# test mode, so every reset comes straight from its port
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets released while it shifts, or the chains would be cleared
set_case_analysis 1 [get_ports {rst_core_n rst_fe_n}]

set core [at_mean_arrival clk_core]
set fe [at_mean_arrival clk_fe]
set budget [expr {0.2 * $core_period}]

# ports on the core clock
set core_inputs [get_ports {rst_core_n sym_in_* pkt_in_valid pkt_in_last pkt_in_data[*] pkt_out_ready jd_est_ready test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {sym_out_* pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data[*] jd_smp_* jd_est_valid jd_est_last jd_est_data[*] xo_* ft_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# scan_en is not held but timed from its port, so its tree is checked at every scan flip-flop and clock gate, and
# bounded as a crossing at those on clk_fe. The scan flip-flops' checks have no condition on SCE, so the shift paths
# into SCD are timed beside the capture paths into D.
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# ports on the front-end clock, chain 15 with them
set fe_inputs [get_ports {rst_fe_n fe_valid fe_data[*] scan_in[15]}]
set_input_delay {*}$fe -max [expr {0.2 * $fe_period}] $fe_inputs
set_input_delay {*}$fe -min 0.0 $fe_inputs
set_output_delay {*}$fe -max [expr {0.2 * $fe_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fe -min 0.0 [get_ports {scan_out[15]}]
