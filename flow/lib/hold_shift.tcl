source flow/lib/views.tcl
source flow/lib/checks.tcl
source flow/lib/summary.tcl
read_db $build_dir/4_cts.odb
set_dont_use $dont_use
source $layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# In scan shift the two domains are one clock, so the paths between them are held in this session of their own,
# after the function mode's repair.
set ::clock_tree_built 1
read_sdc constraints/tds_sync_shift.sdc
set_max_transition 0.5 [current_design]
estimate_parasitics -placement

set report $report_dir/cts_shift_timing.txt
file delete $report
report_summary $report

# In test mode each reset port reaches every asynchronous clear and set pin of its domain, and a removal miss at ff is
# common to the whole tree. Delay cells go between the port and its input buffer until the worst path from the port
# has the margin, so that hold repair is left no miss at the sinks. The margin covers the drift of that slack from here
# to sign-off, and RESET_MARGIN replaces it only to see the rule fail.
set reset_margin [expr {[info exists ::env(RESET_MARGIN)] ? $::env(RESET_MARGIN) : 0.24}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port {rst_core_n rst_fe_n} {
  set delays 0
  set previous -1e9
  while {1} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -sort_by_slack -group_path_count 1] 0]
    if {[llength $path] == 0} {
      error "no timed path from $port in the shift mode"
    }
    set slack [get_property $path slack]
    if {$slack >= $reset_margin} break
    if {$delays == 16 || $slack < $previous + 0.01} {
      set reason [expr {$delays == 16 ? "at the limit of 16 delay cells" : "as the last delay cell gained under 0.01 ns"}]
      error [format "reset root: %s has %.3f ns with %d delay cells, short of the %.3f ns margin, stopped %s" \
        $port $slack $delays $reset_margin $reason]
    }
    set previous $slack
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "$port drives [llength $loads] pins, not one input buffer"
    }
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlymetal6s6s_1 -net [$net getName] \
      -load_pins [get_pins [$inst getName]/[[[lindex $loads 0] getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${port}_removal_delay_$delays -net_name ${port}_removal_$delays
    estimate_parasitics -placement
    incr delays
  }
  puts [format "reset root: %s, %d delay cells, worst slack from the port %.3f ns" $port $delays $slack]
}
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set channel [open $report a]
puts $channel "after repair in the shift mode"
close $channel
report_summary $report
write_db $build_dir/4_cts.odb
