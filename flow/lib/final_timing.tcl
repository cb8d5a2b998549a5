source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
read_db $build_dir/6_final.odb
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/tds_sync_$mode.sdc
check_constrained

set report $report_dir/final_$mode.txt
file delete $report
report_summary $report
report_clock_skew -digits 3 >> $report
