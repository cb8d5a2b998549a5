source flow/lib/views.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file dirname $database]/reports/reset_timing.txt"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tds_sync_shift.sdc"}]

source scripts/final_db.tcl
read_final_db $database $sdc

# recovery and removal at the asynchronous pins that the reset ports reach in test mode
set failures 0
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "reset ports in shift, $database"
foreach corner [get_scenes] {
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -from [get_ports {rst_core_n rst_fe_n}] -path_delay $delay -corner $corner \
      -sort_by_slack -group_path_count 1000]
    set async {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        lappend async $path
      }
    }
    if {[llength $async] == 0} {
      puts $channel "$corner $check: no timed path to a clear or set pin"
      incr failures
      continue
    }
    set worst [lindex $async 0]
    set slack [get_property $worst slack]
    puts $channel [format "%s %s: worst slack %.3f ns at %s" $corner $check $slack [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
      incr failures
    }
  }
}
close $channel
puts [exec cat $report]
if {$failures} {
  puts "reset timing: FAIL"
  exit 1
}
puts "reset timing: PASS"
