source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
read_db $build_dir/3_place.odb
set_dont_use $dont_use
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/tds_sync_func.sdc

# CLOCK_DISTRIBUTION=centre (the Makefile's default) builds release 2.0's distribution from the centre of the sinks;
# CLOCK_DISTRIBUTION=builder has the tree builder build release 1.1's tree, and its balance step follows
set distribution [expr {[info exists ::env(CLOCK_DISTRIBUTION)] ? $::env(CLOCK_DISTRIBUTION) : ""}]
if {$distribution ni {centre builder}} {
  error "CLOCK_DISTRIBUTION is '$distribution', not centre or builder"
}
set centre [expr {$distribution eq "centre"}]
set start [clock seconds]
source [expr {$centre ? "flow/tds_sync/clock_centre.tcl" : "flow/tds_sync/clock.tcl"}]
puts "clock: trees built in [expr {[clock seconds] - $start}] s"

# a net named like a cell is not annotated from a SPEF file, so every later stage's extraction would miss its wires
foreach inst [[ord::get_db_block] getInsts] {
  if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} {
    error "clock: cell [$inst getName] has the name of a net"
  }
}

# port delays now count from the mean clock arrival of the registers
set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
set_max_transition 0.5 [current_design]
estimate_parasitics -placement
if {$centre} {
  ::clock_arrival::measure clk_core
  # clk_core's stages go towards their own medians; clk_fe's towards clk_core's, so that in scan shift, where one test
  # clock drives both ports, the front-end tree arrives with the core tree by the same stages and delays
  set medians [clock_distribution::balance clk_core $slow_corner 0.03 3]
  # then every stage again by its arrivals, from the top, which takes out what the stages above left uneven
  clock_distribution::balance clk_core $slow_corner 0.02 3 {} arrival
  clock_distribution::balance clk_fe $slow_corner 0.03 4 $medians
} else {
  source flow/tds_sync/clock_balance.tcl
}

set report $report_dir/cts_timing.txt
report_clock_skew -digits 3 > $report
report_clock_latency -digits 3 >> $report

# SRAM clock pins against the mean arrival of the clk_core registers
set means [lindex [::clock_arrival::measure clk_core] 2]
set channel [open $report a]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set pin [get_pins $name/clk0]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict for {corner time} $corners {
      puts $channel [format "%s/clk0 %s %s arrival %.3f ns, register mean %.3f ns" $name $clock $corner \
        [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]]
    }
  }
}

# each clock's mean insertion and spread over its register and SRAM clock pins, at each corner, as built
foreach clock {clk_core clk_fe} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    dict for {found corners} [::clock_arrival::at_vertex $vertex $edge] {
      if {$found ne $clock} continue
      dict for {corner time} $corners {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no clock pin of $clock has an arrival"
  }
  dict for {corner times} $arrivals {
    set line [format "clock %s %s: %d pins, mean insertion %.3f ns, spread %.3f ns (%.3f to %.3f), placement estimate" \
      $clock $corner [llength $times] [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $line
    puts $channel $line
  }
}
close $channel

# Flip-flops may be sized again now that their clock is buffered. Each clock gate copy joins its gate's leaf of the
# scan_en tree, so scan_en and test_mode are free while nets are repaired: under case analysis repair_design left
# those leaves unbuffered, with 1,402 scan test enable pins at up to 7.1 ns of slew at ss (run r25). Setup is repaired
# in the function mode, and hold with both free again, so that the shift paths are held too.
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $tie_cell -left 1 -right 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
check_constrained
report_design_area
report_summary $report

write_db $build_dir/4_cts.odb
