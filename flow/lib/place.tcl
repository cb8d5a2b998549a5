source flow/lib/views.tcl
source flow/lib/checks.tcl
read_db $build_dir/2_2_pdn.odb
set_dont_use $dont_use
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc constraints/tds_sync_func.sdc

# The flow repairs every net to 0.5 ns of slew, a third of the constraints' design limit. At 1.5 ns, placement left
# the broadcast nets to the lanes slow and the worst path at -5.26 ns.
set_max_transition 0.5 [current_design]

# scan_en and test_mode are freed while ports are buffered and nets repaired, because buffer_ports skips an input under
# case analysis and repair_design leaves a net that a port drives; the report then holds them as the function mode does
unset_case_analysis [get_ports {scan_en test_mode}]

# ties are split, one for each load
repair_tie_fanout -separation 5 $tie_cell/LO
repair_tie_fanout -separation 5 $tie_cell/HI

# repair_design leaves nets that a port drives alone, so every port gets its own buffer first
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# The standard cells cover about a sixth of the free rows. The target density is twice that mean, so that each unit
# spreads over about half of its region instead of packing into clumps, and one site of padding on each side of every
# cell leaves room for pin access.
set cell_area 0.0
set row_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set density [expr {min(0.6, max(0.2, 2.0 * $cell_area / $row_area))}]
puts [format "place: cells cover %.1f%% of the rows, target density %.3f" [expr {100.0 * $cell_area / $row_area}] $density]
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -density $density -routability_driven

source scripts/scan_stitch.tcl

# The scan ports are joined to their chains only now, after the ports were buffered, so each gets its buffer here.
# Every cell pin of the port's net moves to the buffer's inner net, so the functional loads of a chain's last flop
# stay off the wire to the pin.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set others [$net getITerms]
  if {[llength $others] == 0} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
write_db $build_dir/3_1_global_place.odb

# the parked interface registers are released, so that repair can size them and legalization keeps them beside their pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_cell} {
    $inst setPlacementStatus PLACED
  }
}

# balanced tree for the scan enable
source scripts/fanout_tree.tcl
fanout_tree scan_en sky130_fd_sc_hd__buf_8

# flip-flops keep their size until the clock tree is built, because each upsize re-estimates the unbuffered clock
# net of 10,000 sinks, which stalled repair_design for over 20 minutes where it otherwise takes about one
estimate_parasitics -placement
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdf*_2 */sky130_fd_sc_hd__sdf*_4}]
repair_design

detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
check_constrained
report_design_area
set timing_report $report_dir/place_timing.txt
report_tns -digits 3 > $timing_report
report_wns -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $timing_report
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout >> $timing_report
set violations [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
set channel [open $timing_report a]
puts $channel "violations: $violations"
close $channel

write_db $build_dir/3_place.odb
