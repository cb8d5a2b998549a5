source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
source flow/lib/eco.tcl
source flow/lib/spef_keep.tcl
set stage $::env(ECO_STAGE)

# The routed database is extracted in a session of its own, because extraction drops the router's patches.
if {$stage eq "extract"} {
  read_db $build_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  foreach corner [list $slow_corner $fast_corner $typical_corner] {
    extract_parasitics -ext_model_file $rc_rules($corner)
    file delete $build_dir/5_route_$corner.spef
    write_spef $build_dir/5_route_$corner.spef
    if {![file exists $build_dir/5_route_$corner.spef]} {
      error "no parasitics were extracted at $corner"
    }
  }
}

# The clock and SRAM input drivers that the sessions of flow/lib/pin_slew.tcl resized, and the last hold misses, are repaired with extracted
# parasitics, and only the new and resized cells and their nets are placed and routed again. Where FIX_SETUP_MARGIN is
# set (the ECO levels), setup is repaired first, to that margin: their first repair times new nets by a placement
# estimate, which read up to 0.27 ns short of the extraction after detailed routing (run r16). That repair sizes cells
# and swaps pins but adds none: a buffer is placed along the net's global route, which is stale where antenna diodes
# were added after detailed routing, and the resizer stopped on one such net (RSZ-0074, run r17).
if {$stage eq "repair"} {
  read_db $build_dir/5_route.odb
  set_dont_use $dont_use
  source $layer_rc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/5_route_$corner.spef
  }

  # The port budgets take their reference register from the clock arrival when the constraints are read, so the
  # parasitics come first, as at sign-off.
  set ::clock_tree_built 1
  read_sdc constraints/tds_sync_func.sdc
  set_max_transition 0.5 [current_design]
  set report $report_dir/eco_fix_timing.txt
  file delete $report
  report_summary $report

  set state [design_state]
  global_route -start_incremental
  if {[info exists ::env(CLOCK_BALANCE_RESIZE)]} {
    apply_resizes $::env(CLOCK_BALANCE_RESIZE)
  }
  apply_resizes $build_dir/5_2_clock_resize.txt
  apply_resizes $build_dir/5_2_sram_resize.txt

  # The guides are stale where antenna diodes were added after global routing, and the resizer stops on them
  # (RSZ-0074). Nets that the repair touches are estimated from placement, and the others keep their extraction.
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/5_route_$corner.spef
  }
  if {[info exists ::env(FIX_SETUP_MARGIN)]} {
    repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 0.02 -allow_setup_violations
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  legalize_changed $state

  set nets [changed_nets $state]
  set rerouted [unroute $nets]
  global_route -end_incremental -congestion_report_file $report_dir/eco_fix_congestion.rpt

  set channel [open $report a]
  puts $channel "after the repair"
  close $channel
  report_summary $report
  lassign [cell_changes $state {}] added removed resized
  puts "eco fix: $added cells added, $removed removed, $resized resized; [llength $nets] nets changed, $rerouted of them routed again"
  write_db $build_dir/5_2_eco_fix.odb
}

# The timer holds one mode a session, so hold in the shift mode is repaired in a session of its own after the function
# mode's, and the function mode is checked again in a third. The extraction is read only on nets whose pins are
# unchanged (flow/lib/spef_keep.tcl), so that a net that the repair split is not timed with the old net's wire.
if {$stage in {shift recheck}} {
  read_routed_db_kept $build_dir/5_2_eco_fix.odb $build_dir/5_route $build_dir/spef_kept_fix
}

if {$stage eq "shift"} {
  repair_shift_hold $report_dir/eco_fix_shift_timing.txt 0.02 {hold 0.015 removal 0.05}
  write_db $build_dir/5_2_eco_fix.odb
}

if {$stage eq "recheck"} {
  recheck_func $report_dir/eco_fix_recheck_timing.txt
}

if {$stage eq "route"} {
  read_db $build_dir/5_2_eco_fix.odb
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set start [clock seconds]
  detailed_route_eco $report_dir/eco_fix_drc.rpt
  puts "eco fix: detailed route in [expr {[clock seconds] - $start}] s"

  # diodes added after routing need the router again
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_numbered
    detailed_route -output_drc $report_dir/eco_fix_drc.rpt -verbose 1
  }
  check_antennas -report_file $report_dir/eco_fix_antennas.txt
  global_connect
  check_supplies
  write_db $build_dir/5_3_eco_route.odb

  # The clock pins are timed at tt on this routing (scripts/clock_pin_slew.tcl). Extraction drops the router's
  # patches, so it follows the write.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules($typical_corner)
  file delete $build_dir/5_3_eco_route_$typical_corner.spef
  write_spef $build_dir/5_3_eco_route_$typical_corner.spef
  if {![file exists $build_dir/5_3_eco_route_$typical_corner.spef]} {
    error "no parasitics were extracted at $typical_corner"
  }
}
