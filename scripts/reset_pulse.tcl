source flow/tds_sync/setup.tcl
set_thread_count $threads
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file dirname $database]/reports/reset_pulse.txt"}]
set notes [expr {[info exists ::env(NOTES)] ? $::env(NOTES) : "doc/integration.rst"}]

# the width that the integration notes give the top, unless RESET_PULSE_NS stands in for it
if {[info exists ::env(RESET_PULSE_NS)]} {
  set stated $::env(RESET_PULSE_NS)
  if {![string is double -strict $stated]} {
    error "RESET_PULSE_NS is $stated, not a number of ns"
  }
} else {
  if {![file exists $notes]} {
    error "no integration notes at $notes"
  }
  set channel [open $notes]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline {minimum reset pulse width of ([0-9]+(?:\.[0-9]+)?) ns} $text]
  if {[llength $found] != 2} {
    error "$notes states the minimum reset pulse width [expr {[llength $found] / 2}] times, not once"
  }
  set stated [lindex $found 1]
}

# ss alone, where the clear and set pins need the widest pulse and the tree is slowest
define_corners $slow_corner
read_liberty -corner $slow_corner $cell_lib($slow_corner)
read_liberty -corner $slow_corner $sram_lib
source scripts/final_db.tcl
read_final_db $database constraints/tds_sync_shift.sdc

set channel [open $cell_lib($slow_corner)]
set liberty [read $channel]
close $channel

proc numbers {text key} {
  if {![regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> list]} {
    error "no $key in a Liberty table"
  }
  return [lmap number [split $list ", "] {
    if {$number eq ""} continue
    set number
  }]
}

# text from an opening brace at start to its closing brace
proc group_at {text start} {
  set depth 0
  set length [string length $text]
  for {set i $start} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $start $i]
        }
      }
    }
  }
  error "an unclosed Liberty group"
}

# Low-pulse width table of a clear or set pin (fall_constraint of its min_pulse_width group), against the pin's own
# transition, in ns.
proc width_table {master pin} {
  if {[info exists ::width_table($master/$pin)]} {
    return $::width_table($master/$pin)
  }
  set cell_at [string first "cell (\"$master\")" $::liberty]
  if {$cell_at < 0} {
    error "no cell $master in $::cell_lib($::slow_corner)"
  }
  set cell [group_at $::liberty [string first "\{" $::liberty $cell_at]]
  set pin_at [string first "pin (\"$pin\")" $cell]
  if {$pin_at < 0} {
    error "no pin $pin in $master"
  }
  set body [group_at $cell [string first "\{" $cell $pin_at]]
  set table ""
  set at 0
  while {[set at [string first "timing ()" $body $at]] >= 0} {
    set timing [group_at $body [string first "\{" $body $at]]
    incr at [string length $timing]
    if {[regexp {timing_type\s*:\s*"min_pulse_width"} $timing]} {
      set fall_at [string first "fall_constraint" $timing]
      if {$fall_at < 0} {
        error "no low-pulse width for $master/$pin"
      }
      set constraint [group_at $timing [string first "\{" $timing $fall_at]]
      set table [list [numbers $constraint index_1] [numbers $constraint values]]
    }
  }
  if {$table eq ""} {
    error "no min_pulse_width group for $master/$pin"
  }
  set ::width_table($master/$pin) $table
  return $table
}

# linear in the pin's slew, and straight on beyond the ends as the timer reads tables
proc width_at {table slew} {
  lassign $table index values
  for {set i 0} {$i < [llength $index] - 2 && $slew > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# delay from the port to the pin of each path, by endpoint
proc delays {port edge delay pins} {
  set found [dict create]
  set paths [find_timing_paths -${edge}_from $port -${edge}_to $pins -unconstrained -path_delay $delay \
    -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1]
  foreach path $paths {
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    dict set found [get_full_name [get_property $path endpoint]] [expr {$end - $start}]
  }
  return $found
}

set pins {}
foreach pin [concat [get_pins -hierarchical */RESET_B] [get_pins -hierarchical */SET_B]] {
  if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "no clear or set pin in $database"
}

# A low pulse at the port reaches each pin shortened by the pin's late falling delay less its early rising delay.
set failures 0
set reached [dict create]
set lines {}
set derived 0
foreach port {rst_core_n rst_fe_n} {
  set falls [delays [get_ports $port] fall max $pins]
  set rises [delays [get_ports $port] rise min $pins]
  set needs {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $falls $name]} continue
    if {![dict exists $rises $name]} {
      lappend lines "$port: $name has a falling path and no rising one"
      incr failures
      continue
    }
    dict set reached $name 1
    set fall [dict get $falls $name]
    set rise [dict get $rises $name]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set slew [get_property $pin slew_max]
    set width [width_at [width_table $master [get_property $pin lib_pin_name]] $slew]
    lappend needs [list [expr {$width + $fall - $rise}] $name $master $width $slew $fall $rise [expr {$fall - $rise}]]
  }
  if {[llength $needs] == 0} {
    lappend lines "$port: no clear or set pin has a falling path from the port"
    incr failures
    continue
  }
  set falling [lsort -real [lmap item $needs {lindex $item 5}]]
  set rising [lsort -real [lmap item $needs {lindex $item 6}]]
  set widths [lsort -real [lmap item $needs {lindex $item 3}]]
  set shortening [lindex [lsort -real [lmap item $needs {lindex $item 7}]] end]
  lappend lines [format "%s: %d pins, falling %.3f to %.3f ns and rising %.3f to %.3f ns after the port" $port \
    [llength $needs] [lindex $falling 0] [lindex $falling end] [lindex $rising 0] [lindex $rising end]]
  lappend lines [format "%s: shortening up to %.3f ns" $port $shortening]
  lappend lines [format "%s: low-pulse width of the pins %.3f to %.3f ns" $port [lindex $widths 0] [lindex $widths end]]
  set worst [lindex [lsort -real -decreasing -index 0 $needs] 0]
  lappend lines [format "%s: widest need %.3f ns at %s (%s, %.3f ns at %.3f ns slew, falling %.3f, rising %.3f ns)" \
    $port {*}[lrange $worst 0 6]]
  set derived [expr {max($derived, [lindex $worst 0])}]
}

set missing [expr {[llength $pins] - [dict size $reached]}]
if {$missing} {
  lappend lines "$missing clear and set pins have no path from a reset port"
  incr failures
}
lappend lines [format "minimum reset pulse width at the ports %.3f ns at %s, stated %s ns in %s" $derived $slow_corner \
  $stated [expr {[info exists ::env(RESET_PULSE_NS)] ? "RESET_PULSE_NS" : $notes}]]
if {$stated < $derived} {
  lappend lines "the stated width is short of the derived one"
  incr failures
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "reset pulse width in shift, $database"
foreach line $lines {
  puts $channel $line
}
close $channel
puts [exec cat $report]
if {$failures} {
  puts "reset pulse: FAIL"
  exit 1
}
puts "reset pulse: PASS"
