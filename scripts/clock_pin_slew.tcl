source flow/tds_sync/setup.tcl
set_thread_count $threads
set database $::env(DB)
set spef $::env(SPEF)
set limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 150.0}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file dirname $database]/reports/clock_pin_slew.txt"}]
foreach path [list $database $spef] {
  if {![file exists $path]} {
    error "no file at $path"
  }
}

# the typical corner alone, as sign-off judges clock slew
define_corners $typical_corner
read_liberty -corner $typical_corner $cell_lib($typical_corner)
read_liberty -corner $typical_corner $sram_lib
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# a pin held by a tie cell, such as the clk1 of an SRAM whose second port is unused, carries no edge
proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq $::tie_cell} {
      return 1
    }
  }
  return 0
}

# register and SRAM clock pins, each once
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {![tied $pin]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_property $pin lib_pin_name] in {clk0 clk1} && ![tied $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {[dict size $sinks] == 0} {
  error "no clock pin in $database"
}

set slews {}
dict for {name pin} $sinks {
  lappend slews [list [expr {[get_property $pin slew_max] * 1000}] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over {}
foreach item $slews {
  if {[lindex $item 0] > $limit} {
    lappend over $item
  }
}
lassign [lindex $slews 0] worst worst_pin

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "clock pins at $typical_corner, $database with $spef"
puts $channel [format "worst %.2f ps at %s, %d of %d pins over %.0f ps" $worst $worst_pin [llength $over] \
  [llength $slews] $limit]
foreach item [lrange $slews 0 19] {
  puts $channel [format "%8.2f  %s" {*}$item]
}
close $channel

puts [format "clock pin slew: worst %.2f ps at %s, %d of %d pins over %.0f ps" $worst $worst_pin [llength $over] \
  [llength $slews] $limit]
if {[llength $over]} {
  puts "clock pin slew: FAIL"
  exit 1
}
puts "clock pin slew: PASS"
