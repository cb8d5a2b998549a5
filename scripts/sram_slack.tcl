source flow/lib/views.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/sram_slack.txt"}]
set derate [expr {[info exists ::env(SRAM_DERATE)] ? $::env(SRAM_DERATE) : 1.10}]
set slew_limit [expr {[info exists ::env(SRAM_SLEW_LIMIT)] ? $::env(SRAM_SLEW_LIMIT) : $sram_slew_limit}]
set sram_count 8
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

source scripts/final_db.tcl
read_final_db $database constraints/tds_sync_func.sdc

set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] != $sram_count} {
  fail "found [llength $srams] of $sram_count SRAMs"
}
set sram_cells [get_lib_cells */$sram_master]

# SRAM pins by group; port 1 only reads
set groups {addr0 din0 csb0 web0 wmask0 dout0 addr1 csb1 dout1}
set pins [dict create]
foreach group $groups {
  dict set pins $group {}
}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    regexp {^([a-z]+[01])} [get_property $pin lib_pin_name] -> group
    if {[dict exists $pins $group]} {
      dict lappend pins $group $pin
    }
  }
}

# The SRAM has one derate for its delays and its checks, so a group's slack is taken with both set to the same factor.
proc set_sram_derate {factor} {
  set_timing_derate -late -cell_delay $factor $::sram_cells
  set_timing_derate -late -cell_check $factor $::sram_cells
}

proc group_slack {group} {
  set group_pins [dict get $::pins $group]
  if {[string match dout* $group]} {
    set paths [find_timing_paths -through $group_pins -path_delay max -corner $::slow_corner -sort_by_slack -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $group_pins -path_delay max -corner $::slow_corner -sort_by_slack -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The factor at which a group's worst slack reaches zero, found by the secant rule from the project's factor. A group
# whose slack does not move with the factor (its paths hold no SRAM arc or check) has none.
proc break_even {group slack} {
  set low $::derate
  set low_slack $slack
  set high [expr {$::derate + 1.0}]
  set_sram_derate $high
  set high_slack [group_slack $group]
  for {set step 0} {$step < 8} {incr step} {
    if {abs($high_slack - $low_slack) < 1e-6} {
      return ""
    }
    set next [expr {$high - $high_slack * ($high - $low) / ($high_slack - $low_slack)}]
    set low $high
    set low_slack $high_slack
    set high $next
    set_sram_derate $high
    set high_slack [group_slack $group]
    if {abs($high_slack) < 0.0005} break
  }
  set_sram_derate $::derate
  return $high
}

proc tied {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [expr {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq $::tie_cell}]
}

# groups held by tie cells, and the read data of a port whose select is tied
set tied_groups {}
foreach group $groups {
  set group_pins [dict get $pins $group]
  if {[llength $group_pins] && ![string match dout* $group] && [llength [lmap pin $group_pins {expr {[tied $pin] ? [continue] : $pin}}]] == 0} {
    lappend tied_groups $group
  }
}
foreach port {0 1} {
  if {"csb$port" in $tied_groups} {
    lappend tied_groups dout$port
  }
}

set_sram_derate $derate
set rows {}
foreach group $groups {
  set count [llength [dict get $pins $group]]
  if {$count == 0} {
    fail "no SRAM pins of group $group"
    continue
  }
  if {$group in $tied_groups} {
    lappend rows [list $group $count "tied" "" ""]
    continue
  }
  set slack [group_slack $group]
  if {$slack eq ""} {
    fail "no timed path at $group"
    continue
  }
  set factor [break_even $group $slack]
  set_sram_derate $derate
  lappend rows [list $group $count [format %.3f $slack] [expr {$factor eq "" ? "none" : [format %.2f $factor]}]]
  if {$slack < 0} {
    fail [format "%s: setup slack %.3f ns at ss with an SRAM derate of %.2f" $group $slack $derate]
  }
}

# worst input slew at ss against the limit that the SDC cannot carry; inputs held by a tie cell carry no edge
set worst 0
set worst_pin ""
set tied 0
foreach group {addr0 din0 csb0 web0 wmask0 addr1 csb1} {
  foreach pin [dict get $pins $group] {
    if {[tied $pin]} {
      incr tied
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst > $slew_limit} {
  fail [format "SRAM input slew %.3f ns at %s over the limit of %.3f ns" $worst $worst_pin $slew_limit]
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "SRAM setup slack at $slow_corner, $database, SRAM derate [format %.2f $derate] on delays and checks"
puts $channel [format "%-8s %5s %10s %12s" group pins "slack ns" "break-even"]
foreach row $rows {
  puts $channel [format "%-8s %5s %10s %12s" {*}[lrange $row 0 3]]
}
puts $channel [format "worst SRAM input slew at %s: %.3f ns at %s (limit %.3f ns, %d inputs held by tie cells left out)" $slow_corner $worst $worst_pin $slew_limit $tied]
close $channel
puts [exec cat $report]

if {[llength $failures]} {
  puts "sram slack: FAIL, [llength $failures] failures"
  exit 1
}
puts "sram slack: PASS"
