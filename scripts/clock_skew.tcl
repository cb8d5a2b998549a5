source flow/tds_sync/setup.tcl
source flow/lib/views.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/clock_skew_$stage.txt"}]
set skew_target 0.3
set insertion_target 2.5

read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/$stage.odb"}]
set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
if {[file exists $build_dir/${stage}_$slow_corner.spef]} {
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/${stage}_$corner.spef
  }
  set parasitics "extracted"
} else {
  source $layer_rc
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# arrival of the active edge at every register clock pin and every SRAM clock pin, by clock and corner
set arrivals {}
sta::worst_slack_cmd max
set pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set pins [get_full_name $pin] $pin
}
# port 1 of every SRAM is unused, and its clock pin is tied
set idle 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set pins [$inst getName]/clk0 [get_pins [$inst getName]/clk0]
    if {[dict exists $pins [$inst getName]/clk1]} {
      dict unset pins [$inst getName]/clk1
      incr idle
    }
  }
}
set pins [dict values $pins]
set unclocked {}
foreach pin $pins {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {[dict size $found] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      dict lappend arrivals [list $clock $corner] [list [sta::time_sta_ui $time] [get_full_name $pin]]
    }
  }
}

set channel [open $report w]
puts $channel "clock arrival at register and SRAM clock pins, $parasitics, stage $stage, $idle idle SRAM clk1 pins left out"
puts $channel [format "%-9s %-13s %6s %9s %9s %9s %9s %9s %9s  %s" clock corner pins mean min 5% 95% max spread "latest pin"]
set failures {}
set extremes {}
set means {}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock corner
  set values [lsort -real -index 0 [dict get $arrivals $key]]
  set times [lmap value $values {lindex $value 0}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $corner $mean
  set low [lindex $times 0]
  set high [lindex $times end]
  set count [llength $times]
  puts $channel [format "%-9s %-13s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $clock $corner $count $mean $low \
    [lindex $times [expr {$count / 20}]] [lindex $times [expr {$count * 19 / 20}]] $high [expr {$high - $low}] [lindex $values end 1]]
  lappend extremes [list $clock $corner [lrange $values 0 4] [lrange $values end-4 end]]
  if {$clock eq "clk_core" && $corner eq $slow_corner} {
    if {$high - $low > $skew_target} {
      lappend failures [format "clk_core spread %.3f ns at %s, over %.1f ns" [expr {$high - $low}] $corner $skew_target]
    }
    if {$mean > $insertion_target} {
      lappend failures [format "clk_core mean insertion %.3f ns at %s, over %.1f ns" $mean $corner $insertion_target]
    }
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] clock pins reached by no clock, first [lindex $unclocked 0]"
}
if {![dict exists $arrivals [list clk_core $slow_corner]]} {
  lappend failures "no arrival of clk_core at $slow_corner"
}
foreach extreme $extremes {
  lassign $extreme clock corner early late
  puts $channel "$clock $corner earliest: [join [lmap value $early {format {%.3f %s} {*}$value}] {, }]"
  puts $channel "$clock $corner latest: [join [lmap value $late {format {%.3f %s} {*}$value}] {, }]"
}
# In shift one test clock drives both pins, and the constraints state the source latency that brings it to the clk_fe
# pin after the clk_core pin; beside it, the difference of the two clocks' mean arrival at each corner
set sdc_channel [open constraints/tds_sync_shift.sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp -line {^set clk_fe_shift_latency ([0-9.]+)$} $sdc_text -> stated]} {
  error "constraints/tds_sync_shift.sdc states no clk_fe_shift_latency"
}
foreach corner [list $slow_corner $fast_corner] {
  if {[dict exists $means clk_core $corner] && [dict exists $means clk_fe $corner]} {
    puts $channel [format "clk_fe mean arrival %.3f ns before clk_core's at %s; stated shift latency at the clk_fe pin %.3f ns" \
      [expr {[dict get $means clk_core $corner] - [dict get $means clk_fe $corner]}] $corner $stated]
  }
}
foreach failure $failures {
  puts $channel "MISS $failure"
}
close $channel
puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
