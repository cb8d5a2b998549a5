source flow/lib/views.tcl
source flow/lib/checks.tcl

set rules_set update
if {[info exists ::env(KIT_MARGIN_RULES)] && $::env(KIT_MARGIN_RULES) ne ""} {
  set rules_set $::env(KIT_MARGIN_RULES)
}
if {$rules_set ni {present update}} {
  error "KIT_MARGIN_RULES is $rules_set, not present or update"
}
set present_rules $rc_rules($slow_corner)
if {$rules_set eq "update"} {
  set kit_file build/kit_update/kit.tcl
  if {![file exists $kit_file]} {
    error "no $kit_file: run make kit-update first"
  }
  source $kit_file
  if {$rc_rules($slow_corner) eq $present_rules} {
    error "the kit update leaves the $slow_corner rules at $present_rules, or KIT_OVERRIDE was set"
  }
}

set limit 0.6
if {[info exists ::env(KIT_MARGIN_LIMIT)] && $::env(KIT_MARGIN_LIMIT) ne ""} {
  set limit $::env(KIT_MARGIN_LIMIT)
}
set database $build_dir/6_final.odb
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  set database $::env(DB)
}
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database

# parasitics
# The fast corner is extracted too, because the SDC takes its port reference register from the mean clock arrival at
# both corners, and without it the reference moves and the slack with it.
set work $build_dir/kit_margin
file mkdir $work $report_dir
define_process_corner -ext_model_index 0 X
foreach corner [list $slow_corner $fast_corner] {
  set spef $work/${rules_set}_$corner.spef
  extract_parasitics -ext_model_file $rc_rules($corner)
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics were extracted with $rc_rules($corner)"
  }
  read_spef -corner $corner $spef
}

# total net capacitance in pF, from the SPEF because odb's query takes no corner argument from Tcl
set channel [open $work/${rules_set}_$slow_corner.spef]
set capacitance 0.0
while {[gets $channel line] >= 0} {
  if {[string match {\*C_UNIT *} $line] && $line ne "*C_UNIT 1 PF"} {
    error "the SPEF gives capacitance in [lrange $line 1 end], not pF"
  }
  if {[string match {\*D_NET *} $line]} {
    set capacitance [expr {$capacitance + [lindex $line 2]}]
  }
}
close $channel

set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
check_constrained

# net groups
# Flat synthesis renames registers (the ring taps after the lane input they feed, a copy_index bit after a lane's swap
# register), so the groups are found by the names of the nets that the registers drive.
set lane_count [llength [lsort -unique [regexp -all -inline {lane\[[0-9]+\]} \
  [lmap cell [get_cells -quiet -regexp {u_corr_ctrl\.u_array\.lane\[[0-9]+\]\..*}] {get_full_name $cell}]]]]
set group_count [expr {($lane_count + 7) / 8}]
set symbol_ports [llength [get_ports -quiet -regexp {sym_(in|out)_.*}]]
set groups {
  sample {u_corr_ctrl\.(root_sample|u_bcast\.group\[[0-9]+\]\.copy_sample)\[[0-9]+\]}
  chip_phase {u_corr_ctrl\.(root_index|u_bcast\.group\[[0-9]+\]\.copy_index)\[[0-9]+\]}
  code_ring {u_corr_ctrl\.u_array\.lane\[[0-9]+\]\.u_lane\.code_bit}
  symbol_bus {sym_(in|out)_(valid|data\[[0-9]+\])|u_sym_pipe\.stage1_(valid|data\[[0-9]+\])}
}
set expected [dict create sample [expr {16 * (1 + $group_count)}] chip_phase [expr {2 * (1 + $group_count)}] \
  code_ring $lane_count symbol_bus [expr {$symbol_ports * 3 / 2}]]

proc endpoints {end} {
  return "[get_full_name [[[$end path] start_path] pin]] to [get_full_name [$end pin]]"
}

set scene [sta::find_scene $slow_corner]
set figures [dict create design [sta::time_sta_ui [sta::worst_slack_scene $scene max]] capacitance $capacitance]
set problems {}
dict for {group pattern} $groups {
  set nets [get_nets -quiet -regexp $pattern]
  dict set figures nets,$group [llength $nets]
  if {[llength $nets] == 0} {
    lappend problems "$group matches no net"
    continue
  }
  if {[llength $nets] != [dict get $expected $group]} {
    lappend problems "$group matches [llength $nets] nets, not [dict get $expected $group]"
  }
  set worst {}
  foreach end [find_timing_paths -through $nets -path_delay max -scenes $slow_corner -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    lappend problems "$group matches no constrained path"
    continue
  }
  dict set figures slack,$group [sta::time_sta_ui [$worst slack]]
  dict set figures path,$group [endpoints $worst]
}

# present rules, kept for the comparison
set present_file $work/present.txt
set stamp [list $database [file size $database] [file mtime $database] $present_rules]
if {$rules_set eq "present"} {
  set channel [open $present_file w]
  puts $channel [list $stamp $figures]
  close $channel
  dict for {key value} $figures {
    puts "kit margin, present rules: $key $value"
  }
  if {[llength $problems]} {
    error "kit margin failed: [join $problems {, }]"
  }
  exit 0
}
if {![file exists $present_file]} {
  error "no $present_file: time the database with KIT_MARGIN_RULES=present first"
}
set channel [open $present_file]
lassign [read $channel] present_stamp present
close $channel
if {$present_stamp ne $stamp} {
  error "$present_file was written for [lindex $present_stamp 0] with other rules or contents: time it again"
}

# summary with the updated rules
set lines {}
lappend lines "kit margin of $database at $slow_corner, func mode, limit [format %.3f $limit] ns"
lappend lines "updated rules $rc_rules($slow_corner), present rules $present_rules"
lappend lines [format "net capacitance %.1f pF with the present rules, %.1f pF updated, ratio %.4f" \
  [dict get $present capacitance] $capacitance [expr {$capacitance / [dict get $present capacitance]}]]
lappend lines ""
lappend lines [format "%-12s %6s %10s %10s %8s %8s  %s" group nets present updated change limit result]
dict for {group pattern} $groups {
  set nets [dict get $figures nets,$group]
  if {![dict exists $figures slack,$group] || ![dict exists $present slack,$group]} {
    lappend lines [format "%-12s %6d %10s %10s %8s %8.3f  FAIL" $group $nets - - - $limit]
    continue
  }
  set before [dict get $present slack,$group]
  set after [dict get $figures slack,$group]
  set result [expr {$after >= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    lappend problems "$group keeps [format %.3f $after] ns"
  }
  lappend lines [format "%-12s %6d %10.3f %10.3f %8.3f %8.3f  %s" $group $nets $before $after \
    [expr {$after - $before}] $limit $result]
}
lappend lines [format "%-12s %6s %10.3f %10.3f %8.3f" design - [dict get $present design] [dict get $figures design] \
  [expr {[dict get $figures design] - [dict get $present design]}]]
lappend lines ""
dict for {group pattern} $groups {
  if {[dict exists $figures path,$group]} {
    lappend lines "$group worst path: [dict get $figures path,$group]"
  }
}
foreach problem $problems {
  lappend lines "problem: $problem"
}
lappend lines [expr {[llength $problems] ? "KIT MARGIN FAIL" : "KIT MARGIN PASS"}]

# report
set report $report_dir/kit_margin.txt
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report $::env(REPORT)
  file mkdir [file dirname $report]
}
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel "\nthe 20 worst setup paths at $slow_corner with the updated rules"
set ends [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 20 -endpoint_path_count 1]
set ends [lsort -real -index 0 [lmap end $ends {list [sta::time_sta_ui [$end slack]] [endpoints $end]}]]
foreach end [lrange $ends 0 19] {
  puts $channel [format "%8.3f  %s" {*}$end]
}
close $channel
dict for {group pattern} $groups {
  if {[dict exists $figures slack,$group]} {
    set channel [open $report a]
    puts $channel "\nworst path through $group ([dict get $figures nets,$group] nets), updated rules"
    close $channel
    report_checks -through [get_nets -regexp $pattern] -path_delay max -scenes $slow_corner -group_path_count 1 \
      -fields {slew capacitance fanout} -digits 3 >> $report
  }
}

foreach line $lines {
  puts "kit margin: $line"
}
if {[llength $problems]} {
  error "kit margin failed: [join $problems {, }]"
}
