source flow/lib/views.tcl
source flow/lib/checks.tcl

set view_build $::env(VIEW_BUILD)
set mode $::env(MODE)
set view_sdc $view_build/views/${design}_$mode.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set view_sdc $::env(VIEW_SDC)
}
set slack_report $view_build/reports/views_sdc_$mode.txt
read_db $view_build/6_final.odb
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $view_build/6_final_$corner.spef
}

# A second session reads the written file without the sign-off procedures, and must find the slack of the first.
set readback [expr {[info exists ::env(READBACK)] && $::env(READBACK)}]
if {$readback} {
  read_sdc $view_sdc
} else {
  set ::clock_tree_built 1
  read_sdc constraints/tds_sync_$mode.sdc
}
check_constrained

# worst and total slack
set slacks {}
foreach corner [list $slow_corner $fast_corner] {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    lappend slacks "$corner $side" [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

if {!$readback} {
  write_sdc -no_timestamp $view_sdc
  file mkdir [file dirname $slack_report]
  set channel [open $slack_report w]
  dict for {key values} $slacks {
    puts $channel [format "%s %s wns %.4f tns %.4f" {*}$key {*}$values]
  }
  close $channel
} else {
  set channel [open $slack_report]
  set expected {}
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) (max|min) wns (\S+) tns (\S+)$} $line -> corner side wns tns]} {
      error "unreadable line in $slack_report: $line"
    }
    dict set expected "$corner $side" [list $wns $tns]
  }
  close $channel
  if {[lsort [dict keys $expected]] ne [lsort [dict keys $slacks]]} {
    error "$slack_report covers [dict keys $expected], the session [dict keys $slacks]"
  }
  dict for {key values} $slacks {
    foreach value $values reference [dict get $expected $key] name {wns tns} {
      if {abs($value - $reference) > 0.0005} {
        error "$view_sdc gives $key $name [format %.4f $value], the mode's own constraints $reference"
      }
    }
    puts [format "readback: %s %s wns %.4f tns %.4f, as with the mode's own constraints" {*}$key {*}$values]
  }
}
