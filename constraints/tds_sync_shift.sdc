source /opt/signoff/sdc.tcl
set shift_period 50.0

# The tester drives both clock ports from one 20 MHz test clock, so the two domains are timed together in this mode,
# and every path between them has setup and hold checks.
create_clock -name clk_test -period $shift_period [get_ports clk_core]

# The clk_fe tree is shorter than the clk_core tree, and neither has a delay cell, so in this mode each test clock edge
# reaches the clk_fe pin later than the clk_core pin by a stated source latency (integration notes, section Clocks):
# the difference of the two trees' mean insertion at ff, where hold is tightest (0.288 ns at detailed route, run r24).
# One figure serves every corner; at ss and tt the clk_fe registers still see the edge earlier than the clk_core
# registers, and the paths between them are timed with that difference. The clk_fe pin carries the same test clock
# under a name of its own, since sign-off takes a source latency on a clock only, and the sign-off configuration
# relates the two. The figure is the same early and late: the timer takes the early figure on one side of a check
# and the late one on the other, so two figures would skew every path between the domains by their difference (run
# r24: 68 hold buffers in shift after the tree with 0.19 and 0.57).
create_clock -name clk_test_fe -period $shift_period [get_ports clk_fe]
set clk_fe_shift_latency 0.29
set_clock_latency -source $clk_fe_shift_latency [get_clocks clk_test_fe]
source constraints/tds_sync_common.sdc

# test mode, so every reset comes straight from its port
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets high while it shifts and may pulse them between capture edges, changing them inside
# the same budget as every other test input. They are timed like data, so recovery and removal are checked at every
# asynchronous clear and set pin in this mode.

set test [at_mean_arrival clk_test]
set budget [expr {0.2 * $shift_period}]

# inputs
set inputs [get_ports {rst_core_n rst_fe_n sym_in_* pkt_in_valid pkt_in_last pkt_in_data[*] pkt_out_ready jd_est_ready fe_valid fe_data[*] test_mode scan_in[*]}]
set_input_delay {*}$test -max $budget $inputs
set_input_delay {*}$test -min 0.0 $inputs

# outputs
set outputs [get_ports {sym_out_* pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data[*] jd_smp_* jd_est_valid jd_est_last jd_est_data[*] xo_* ft_* scan_out[*]}]
set_output_delay {*}$test -max $budget $outputs
set_output_delay {*}$test -min 0.0 $outputs

# scan_en is not held but timed from its port, so its tree is checked at every scan flip-flop and clock gate. The
# scan flip-flops' checks have no condition on SCE, so the shift paths into SCD are timed beside the capture paths
# into D.
set_input_delay {*}$test -max $budget [get_ports scan_en]
set_input_delay {*}$test -min 0.0 [get_ports scan_en]
