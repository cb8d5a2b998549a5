source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/lib/eco.tcl
source flow/lib/spef_keep.tcl
set stage $::env(ECO_STAGE)

file mkdir $report_dir

# The closed database is extracted with the updated rules, fill included as at sign-off, in a session of its own
# because extraction rewrites the router's wires.
if {$stage eq "extract"} {
  read_db $closed_db
  file mkdir $build_dir/closed
  define_process_corner -ext_model_index 0 X
  foreach corner [list $slow_corner $fast_corner $typical_corner] {
    extract_parasitics -ext_model_file $rc_rules($corner)
    file delete $build_dir/closed/6_final_$corner.spef
    write_spef $build_dir/closed/6_final_$corner.spef
    if {![file exists $build_dir/closed/6_final_$corner.spef]} {
      error "no parasitics were extracted at $corner"
    }
  }
}

if {$stage eq "repair"} {
  read_db $closed_db
  set_dont_use $dont_use
  source $layer_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set block [ord::get_db_block]
  set cells_before [cell_count]

  # filler cells and metal fill come back after routing
  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }

  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/closed/6_final_$corner.spef
  }

  # The port budgets take their reference register from the clock arrival when the constraints are read, so the
  # parasitics come first, as at sign-off.
  set ::clock_tree_built 1
  read_sdc constraints/tds_sync_func.sdc
  set_max_transition 0.5 [current_design]
  set report $report_dir/eco_timing.txt
  file delete $report
  set channel [open $report a]
  puts $channel "closed database under the updated kit"
  close $channel
  report_summary $report

  set state [design_state]
  global_route -start_incremental

  # one-for-one replacement of banned cells
  set banned [read_cell_list $banned_file]
  set library [get_name [get_libs *$slow_corner*]]
  set table {}
  set replaced {}
  set clock_cells {}
  foreach master $banned {
    set insts [get_cells -quiet -filter "ref_name == $master"]
    if {[llength $insts] == 0} continue
    lassign [typical_slew_load $insts $slow_corner] slew load
    lassign [replacement_cell $library $cell_lib($slow_corner) $master $slew $load] chosen reason
    foreach inst $insts {
      if {![replace_cell $inst $chosen]} {
        error "[get_full_name $inst] does not take $chosen"
      }
      lappend replaced [[sta::sta_to_db_inst $inst] getName]
      if {[clock_cell [sta::sta_to_db_inst $inst]]} {
        lappend clock_cells $inst
      }
    }
    lappend table [list $master $chosen [llength $insts] $reason]
  }
  # clock cells over the slew target at tt, and SRAM input drivers over it at ss, under the updated kit
  apply_resizes $build_dir/clock_resize.txt
  apply_resizes $build_dir/sram_resize.txt

  set channel [open $report_dir/eco_replacements.txt w]
  foreach line [concat {{"banned cell" replacement count basis}} $table] {
    puts $channel [format "%-34s %-34s %6s  %s" {*}$line]
  }
  close $channel
  puts [exec cat $report_dir/eco_replacements.txt]

  # The guides in a routed database are stale where antenna diodes were added after global routing, and the resizer
  # stops on them (RSZ-0074). Nets that the repair touches are estimated from placement instead, and the others keep
  # their extracted parasitics. The estimate comes after the replacement, which would otherwise leave its nets without
  # parasitics and stop the repair (EST-0104).
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/closed/6_final_$corner.spef
  }
  set channel [open $report a]
  puts $channel "\nafter the replacement"
  close $channel
  report_summary $report

  # Repair in the function mode, hold with scan_en and test_mode free as at global route. The setup margin covers
  # what legalisation, the hold repair and the recheck's placement estimate of every net whose pins changed take: on
  # the 1.1 closed database a repair to +0.061 ns ended at -0.004 ns at ss (run r16), and on the centre distribution's
  # a repair to +0.151 ns ended at -0.017 ns on the pkt_out_valid to pkt_out_data paths, whose rebuffered nets the
  # recheck estimates up to 0.17 ns slower (runs r24 and r25), so 0.35 ns.
  repair_design
  repair_timing -setup -setup_margin 0.35 -repair_tns 100
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Replaced and resized cells, clock cells among them, have no padding, so that each stays in place where its new
  # size fits, and a resized cell that would move beyond the change check's bound keeps its old master
  # (legalize_changed in flow/lib/eco.tcl).
  legalize_changed $state

  # the longest moves, and every move of a replaced clock cell
  set moves {}
  foreach inst [changed_cells $state] {
    if {[dict exists $state cells [$inst getName]]} {
      lappend moves [list [moved_distance $state $inst] [$inst getName] [[$inst getMaster] getName]]
    }
  }
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
    puts [format "eco: %.2f um %s (%s)" {*}$move]
  }
  set moved 0
  foreach inst [lmap inst $clock_cells {sta::sta_to_db_inst $inst}] {
    set distance [moved_distance $state $inst]
    if {$distance > 0} {
      puts [format "eco: clock cell %s moved %.2f um" [$inst getName] $distance]
      incr moved
    }
  }

  set nets [changed_nets $state]
  set rerouted [unroute $nets]
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  set channel [open $report a]
  puts $channel "\nafter repair and placement"
  close $channel
  report_summary $report

  lassign [cell_changes $state $table] added removed resized
  puts [format "eco: %d cells replaced one for one, %d added, %d removed, %d resized beyond that, %.2f%% of %d" \
    [llength $replaced] $added $removed $resized [expr {100.0 * ($added + $removed + $resized) / $cells_before}] $cells_before]
  puts "eco: [llength $nets] nets changed, $rerouted of them had wires and are routed again; $moved replaced clock cells moved"
  write_db $build_dir/5_1_global_route.odb
}

# The timer holds one mode a session, so hold in the shift mode is repaired in a session of its own after the function
# mode's, and the function mode is checked again in a third.
if {$stage in {shift recheck}} {
  read_routed_db_kept $build_dir/5_1_global_route.odb $build_dir/closed/6_final $build_dir/spef_kept
}

if {$stage eq "shift"} {
  repair_shift_hold $report_dir/eco_shift_timing.txt 0.05 {hold 0.015 removal 0.05}
  write_db $build_dir/5_1_global_route.odb
}

if {$stage eq "recheck"} {
  recheck_func $report_dir/eco_recheck_timing.txt
}

if {$stage eq "route"} {
  read_db $build_dir/5_1_global_route.odb
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set start [clock seconds]
  detailed_route_eco $report_dir/route_drc.rpt
  puts "eco: detailed route in [expr {[clock seconds] - $start}] s"

  # diodes added after routing need the router again; a patch of thousands of cells reroutes long nets, which can
  # break the rule again after a repair, so up to three rounds
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_numbered
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  }
  check_antennas -report_file $report_dir/route_antennas.txt
  global_connect
  check_supplies
  write_db $build_dir/5_route.odb
}
