source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
read_db $build_dir/5_1_global_route.odb
set_dont_use $dont_use
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
estimate_parasitics -global_routing

# detailed routing starts only from a global route whose timing is nearly met
foreach corner [list $slow_corner $fast_corner] {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < -0.1 || $hold < 0.0} {
    error [format "global route at %s leaves setup %.3f ns and hold %.3f ns" $corner $setup $hold]
  }
}

set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
puts "route: detailed route in [expr {[clock seconds] - $start}] s"

# diodes added after routing need the router again
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.txt
global_connect
check_supplies

write_db $build_dir/5_route.odb
