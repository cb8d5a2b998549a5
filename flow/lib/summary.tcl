# worst and total slack at each corner, the worst paths and the electrical misses
proc report_summary {report} {
  set channel [open $report a]
  foreach corner [list $::slow_corner $::fast_corner] {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
  report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout >> $report
  set channel [open $report a]
  puts $channel "violations: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]"
  close $channel
}
