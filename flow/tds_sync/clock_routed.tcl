# Balance of the clock distribution from the centre on the routed database, with its extracted parasitics at ss.
#
# The tree step balances on the placement estimate, which put the clock gates' leaf cells 0.18 ns nearer the clock
# buffers' than detailed routing did (run r21, structure K): a gate's own delay hardly depends on its load, and the
# estimate overstates the larger clusters' wires more. Here each cell of clk_core's distribution is judged by the
# arrival at the register and SRAM clock pins below it, on the edge at which each pin launches (the rising edge at a
# register, the falling edge at an SRAM's clk0, which launches its read data), as scripts/clock_skew.tcl reads them:
#   1. stage by stage from the top (half-quadrant buffers, branch buffers, taps, leaf cells, then taps and leaf cells
#      again), every cell whose pins' mid-range lies more than the window from the mid-range of all pins gets the next
#      size of its family towards it, and keeps it only where that brought its pins' mid-range nearer, and a round
#      whose kept sizes widen the spread over all pins is undone;
#   2. then, while it narrows the spread or holds it, the latest pin's chain of cells gets a stronger size and the
#      earliest pin's a weaker one, the cell nearest the pin first.
# A weaker size is kept only where the cell's output slew stays within clock_distribution::slew_limit at ss. No cell is
# added or moved: the sizes are written as a resize list (RESIZE), which the repair session applies ahead of the clock
# and SRAM slew resizes (flow/lib/pin_slew.tcl, which reads this list first), and the ECO route places and routes the
# resized cells again. Without the centre distribution (no cell clk_core_root), the list is written empty.
source flow/lib/views.tcl
source flow/tds_sync/clock_sizing.tcl

set resize_file $::env(RESIZE)
set report $::env(REPORT)
set window 0.02
set stage_rounds 4
set extreme_rounds 200

read_db $build_dir/5_route.odb
set block [ord::get_db_block]
if {[$block findInst clk_core_root] eq "NULL"} {
  close [open $resize_file w]
  set channel [open $report w]
  puts $channel "clock routed balance: no centre distribution (no cell clk_core_root), nothing resized"
  close $channel
  puts "clock routed balance: no centre distribution, nothing resized"
  exit 0
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/5_route_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
set corner $slow_corner

# the register clock pins and each SRAM's clk0 (port 1 of every SRAM is unused, and its clock pin is tied)
set by_name {}
foreach pin [sta::all_registers -clock_pins] {
  dict set by_name [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set by_name [$inst getName]/clk0 [get_pins [$inst getName]/clk0]
    dict unset by_name [$inst getName]/clk1
  }
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[clock_distribution::is_gate $inst] ? "CLK" : "A"}]]
}

# each clk_core pin's active edge, and the cells of the distribution above it, from the leaf cell up to the
# half-quadrant buffer (the root drives the trunk alone and is not sized); clk_fe's pins are left out, and a pin that
# reaches neither root stops the stage
set edges {}
set chains {}
set below {}
set fe_pins 0
foreach {name pin} $by_name {
  set cells {}
  set cell [driver_of [sta::sta_to_db_pin $pin]]
  while {$cell ne "NULL" && [$cell getName] ni {clk_core_root clk_fe_root}} {
    set master [[$cell getMaster] getName]
    if {![string match sky130_fd_sc_hd__clk* $master] && ![clock_distribution::is_gate $cell]} break
    lappend cells $cell
    set cell [driver_of [clock_input $cell]]
  }
  set root [expr {$cell eq "NULL" ? "" : [$cell getName]}]
  if {$root eq "clk_fe_root"} {
    incr fe_pins
    continue
  }
  if {$root ne "clk_core_root"} {
    error "clock routed balance: $name reaches neither clock root (stopped at [expr {$cell eq "NULL" ? "no driver" : [$cell getName]}])"
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  dict set edges $name [expr {$edge eq "" ? "rise" : $edge}]
  dict set chains $name $cells
  foreach inst $cells {
    dict lappend below [$inst getName] $name
  }
}

proc sink_time {name} {
  set pin [dict get $::by_name $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] [dict get $::edges $name]]
  if {![dict exists $found clk_core $::corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk_core $::corner]]
}

# arrival at every clk_core pin, sorted, as {time name}; a clk_core pin without an arrival stops the stage
proc all_times {} {
  set rows {}
  foreach name [dict keys $::chains] {
    set time [sink_time $name]
    if {$time ne ""} {
      lappend rows [list $time $name]
    }
  }
  return [lsort -real -index 0 $rows]
}

proc summary {rows} {
  set count [llength $rows]
  set times [lmap row $rows {lindex $row 0}]
  return [format "%d pins, mean %.3f ns, min %.3f, 5%% %.3f, 95%% %.3f, max %.3f, spread %.3f ns" $count \
    [expr {[tcl::mathop::+ {*}$times] / $count}] [lindex $times 0] [lindex $times [expr {$count / 20}]] \
    [lindex $times [expr {$count * 19 / 20}]] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}

proc mid_range {names} {
  set times [lsearch -all -inline -not -exact [lmap name $names {sink_time $name}] ""]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc output_slew {inst} {
  return [get_property [get_pins [clock_distribution::output_pin $inst]] slew_max]
}

sta::worst_slack_cmd max
set rows [all_times]
if {[llength $rows] != [dict size $chains]} {
  error "clock routed balance: [dict size $chains] clk_core register and SRAM clock pins, [llength $rows] with an arrival at $corner"
}
puts "clock routed balance: [dict size $chains] clk_core pins, $fe_pins clk_fe pins left out"
set before [summary $rows]
puts "clock routed balance: before, $before"

set resized {}
set stage_lines {}
foreach prefix {half branch tap leaf tap leaf} {
  set cells {}
  foreach stage [clock_distribution::stages clk_core] {
    if {[lindex $stage 0] eq $prefix} {
      set cells [lindex $stage 1]
    }
  }
  set cells [lmap inst $cells {expr {[dict exists $below [$inst getName]] ? $inst : [continue]}}]
  for {set round 0} {$round < $stage_rounds} {incr round} {
    set rows [all_times]
    set target [expr {([lindex $rows 0 0] + [lindex $rows end 0]) / 2.0}]
    set round_spread [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
    set resized_before $resized
    set kept_entries {}
    set tried {}
    foreach inst $cells {
      set value [mid_range [dict get $below [$inst getName]]]
      set step [expr {$value < $target - $window ? -1 : ($value > $target + $window ? 1 : 0)}]
      if {$step != 0 && [clock_distribution::resize $inst $step]} {
        lappend tried [list $inst $step $value]
      }
    }
    sta::worst_slack_cmd max
    set kept 0
    foreach entry $tried {
      lassign $entry inst step value
      set new [mid_range [dict get $below [$inst getName]]]
      if {abs($new - $target) >= abs($value - $target) || ($step < 0 && [output_slew $inst] > $clock_distribution::slew_limit)} {
        clock_distribution::resize $inst [expr {-$step}]
      } else {
        dict set resized [$inst getName] [[$inst getMaster] getName]
        lappend kept_entries $entry
        incr kept
      }
    }
    sta::worst_slack_cmd max
    # a round whose kept sizes widen the spread over all pins is undone whole: each cell's step judges only its own
    # pins, and its load moves its neighbours' (run r24, with the wires annotated: 0.496 to 0.536 ns without this)
    set after_round [all_times]
    if {$kept > 0 && [lindex $after_round end 0] - [lindex $after_round 0 0] > $round_spread + 0.0001} {
      foreach entry $kept_entries {
        lassign $entry inst step value
        clock_distribution::resize $inst [expr {-$step}]
      }
      set resized $resized_before
      sta::worst_slack_cmd max
      set kept 0
    }
    set line [format "clock routed balance: %s cells, round %d, target %.3f ns, %d of %d tried, %d kept; %s" $prefix \
      $round $target [llength $tried] [llength $cells] $kept [summary [all_times]]]
    puts $line
    lappend stage_lines $line
    if {$kept == 0} break
  }
}

# the extremes: a size step on the latest or earliest pin's chain, kept where that pin moves inwards and the spread does
# not grow; a step that was undone is not tried again
set refused {}
set moves 0
for {set round 0} {$round < $extreme_rounds} {incr round} {
  set rows [all_times]
  set spread [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
  set moved 0
  foreach side {late early} {
    set name [expr {$side eq "late" ? [lindex $rows end 1] : [lindex $rows 0 1]}]
    set old [sink_time $name]
    set step [expr {$side eq "late" ? 1 : -1}]
    foreach inst [dict get $chains $name] {
      set key [$inst getName]/$step
      if {[dict exists $refused $key]} continue
      if {![clock_distribution::resize $inst $step]} {
        dict set refused $key 1
        continue
      }
      sta::worst_slack_cmd max
      set new [sink_time $name]
      set after [all_times]
      set new_spread [expr {[lindex $after end 0] - [lindex $after 0 0]}]
      set inward [expr {$side eq "late" ? $new < $old - 0.001 : $new > $old + 0.001}]
      if {$inward && $new_spread <= $spread + 0.0001 && ($step > 0 || [output_slew $inst] <= $clock_distribution::slew_limit)} {
        dict set resized [$inst getName] [[$inst getMaster] getName]
        set spread $new_spread
        set moved 1
        incr moves
        break
      }
      clock_distribution::resize $inst [expr {-$step}]
      dict set refused $key 1
    }
    if {$moved} break
  }
  if {!$moved} break
}
sta::worst_slack_cmd max
set after [summary [all_times]]
puts "clock routed balance: $moves steps at the extremes; after, $after"

set channel [open $resize_file w]
dict for {name master} $resized {
  puts $channel [list $name $master]
}
close $channel

set channel [open $report w]
puts $channel "clock routed balance of clk_core at $corner, extracted parasitics of 5_route, before the ECO route"
puts $channel "before: $before"
foreach line $stage_lines {
  puts $channel $line
}
puts $channel "$moves steps at the extremes"
puts $channel "after: $after"
puts $channel "[dict size $resized] cells resized"
close $channel
puts "clock routed balance: [dict size $resized] cells resized"
