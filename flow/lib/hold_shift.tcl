source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
read_db $build_dir/4_cts.odb
set_dont_use $dont_use
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# In scan shift the two domains are one clock, so the paths between them are held in this session of their own,
# after the function mode's repair.
set ::clock_tree_built 1
read_sdc constraints/tds_sync_shift.sdc
set_max_transition 0.5 [current_design]
estimate_parasitics -placement

set report $report_dir/cts_shift_timing.txt
file delete $report
report_summary $report
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set channel [open $report a]
puts $channel "after repair in the shift mode"
close $channel
report_summary $report
write_db $build_dir/4_cts.odb
