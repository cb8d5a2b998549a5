source flow/tds_sync/setup.tcl
set_thread_count $threads

# Sign-off judges clock slew at tt, so the routed database is timed at that corner alone, with its own extraction.
# Every clock driver whose sinks see more than the target gets the next drive of its family, and so does the driver
# ahead of it while its input is over the target too. The SRAM inputs are held to 0.2 ns at ss, which repair before
# routing does not see, so their drivers are resized the same way at ss. Each target leaves room for the kit update's
# wire capacitance and for the new wires of the resized cells. The SRAM target is 0.12 ns against the 0.2 ns limit,
# because a driver resized at 0.16 ns ended 45 ps higher once it was placed and routed again (run r13). The resizes
# are written out and applied in the repair session.
set pins $::env(SLEW_PINS)
if {$pins eq "clock"} {
  set corner $typical_corner
  set target 0.130
} elseif {$pins eq "sram"} {
  set corner $slow_corner
  set target 0.120
} else {
  error "SLEW_PINS is $pins, not clock or sram"
}
if {[info exists ::env(SLEW_TARGET)]} {
  set target $::env(SLEW_TARGET)
}
# one drive step a round, so six rounds take a drive-1 cell to drive 16 (inv_1 to inv_16 is six steps)
set rounds 6
set resize_file $::env(SLEW_RESIZE)
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib
read_db $::env(SLEW_DB)
# sizes that an earlier step chose on the same database (the centre distribution's routed balance) come first, so that
# the slew is judged, and the drives are stepped, from them
if {[info exists ::env(SLEW_APPLY)]} {
  source flow/lib/eco.tcl
  apply_resizes $::env(SLEW_APPLY)
}
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/tds_sync_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set banned {}
if {[info exists banned_file] && [file exists $banned_file]} {
  set channel [open $banned_file]
  set banned [split [string trim [read $channel]] \n]
  close $channel
}

proc usable {master} {
  foreach pattern [concat $::dont_use $::banned] {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# the next drive of a cell's family, or nothing at the largest
proc next_drive {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells */${family}*] {
    set name [get_name $lib_cell]
    if {![regexp {^.*_(\d+)$} $name -> size] || "$family$size" ne $name} continue
    if {$size > $drive && ($best eq "" || $size < $best_drive) && [usable $name]} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# cells of the clock tree and their clock input
proc clock_input {cell} {
  if {![regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlclkp|sdlclkp)_\d+$} [get_property $cell ref_name] -> family]} {
    return ""
  }
  set name [expr {$family in {dlclkp sdlclkp} ? "CLK" : "A"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_cells -of_objects $drivers]
}

# The clk1 pins of the SRAMs whose second port is unused are held by a tie cell and carry no edge. Under the kit
# update's rules two of them read 155 ps at tt behind their conb_1 (run r25), which no drive step can change.
if {$pins eq "clock"} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set driver [driver_cell $pin]
    if {$driver eq "" || [get_property $driver ref_name] ne $tie_cell} {
      lappend sinks $pin
    }
  }
  foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $sram] {
      set driver [driver_cell $pin]
      if {[get_property $pin lib_pin_name] in {clk0 clk1} && ($driver eq "" || [get_property $driver ref_name] ne $tie_cell)} {
        lappend sinks $pin
      }
    }
  }
} else {
  # inputs held by a tie cell carry no edge
  set sinks {}
  foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      set driver [driver_cell $pin]
      if {[get_property $pin lib_pin_name] ni {clk0 clk1} && ($driver eq "" || [get_property $driver ref_name] ne $tie_cell)} {
        lappend sinks $pin
      }
    }
  }
}
puts "pin slew: [llength $sinks] $pins pins at $corner"

set resized [dict create]
for {set round 0} {$round <= $rounds} {incr round} {
  set worst 0
  set worst_pin ""
  set over {}
  foreach pin $sinks {
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $target} {
      lappend over $pin
    }
  }
  puts [format "pin slew: round %d, worst %.1f ps at %s, %d pins over %.0f ps" $round [expr {$worst * 1000}] \
    $worst_pin [llength $over] [expr {$target * 1000}]]
  if {[llength $over] == 0 || $round == $rounds} break

  set drivers [dict create]
  foreach pin $over {
    set cell [driver_cell $pin]
    if {$pins eq "sram"} {
      if {$cell ne ""} {
        dict set drivers [get_full_name $cell] $cell
      }
      continue
    }
    while {$cell ne ""} {
      set input [clock_input $cell]
      if {$input eq ""} {
        puts "pin slew: [get_full_name $pin] is driven by [get_full_name $cell] ([get_property $cell ref_name]), not a clock cell"
        break
      }
      dict set drivers [get_full_name $cell] $cell
      if {[pin_slew $input] <= $target} break
      set cell [driver_cell $input]
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set bigger [next_drive $master]
    if {$bigger eq ""} {
      puts "pin slew: $name ($master) has no larger drive"
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    dict set resized [$inst getName] $bigger
    incr changed
  }
  if {$changed == 0} break
}

set channel [open $resize_file w]
dict for {name master} $resized {
  puts $channel [list $name $master]
}
close $channel
puts "pin slew: [dict size $resized] cells resized"

# A clock pin still over the target fails the stage where the rounds ran out, its driver is no clock cell, or the
# pin is over 140 ps. A pin up to 140 ps whose driver is the largest of its family is only listed: under the kit
# update's rules the leaves of two code_shadow clock gates, clkbuf_16 cells that no round resizes, reached 135.3 ps
# (run r16), and a driver that is not resized keeps its place and wiring, so the 150 ps limit at tt keeps 10 ps for
# the rerouting of neighbours. At the closed level the same pin leaves 8 ps for the update below that limit.
set listed_limit [expr {[info exists ::env(SLEW_LISTED_LIMIT)] ? $::env(SLEW_LISTED_LIMIT) : 0.140}]
if {$pins eq "clock" && [llength $over] > 0} {
  set listed {}
  set failing 0
  foreach pin $over {
    set cell [driver_cell $pin]
    set master [expr {$cell eq "" ? "no single driver" : [get_property $cell ref_name]}]
    set largest [expr {$cell ne "" && [next_drive $master] eq "" && [pin_slew $pin] <= $listed_limit}]
    if {!$largest} {
      incr failing
    }
    lappend listed [list [pin_slew $pin] [get_full_name $pin] $master [expr {$largest ? ", the largest of its family" : " FAIL"}]]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $listed] 0 19] {
    puts [format "pin slew: %.1f ps at %s, driven by %s%s" [expr {[lindex $item 0] * 1000}] {*}[lrange $item 1 3]]
  }
  if {$failing > 0} {
    error [format "pin slew: %d clock pins over %.0f ps after round %d with a larger drive left, no clock driver, or over %.0f ps" \
      $failing [expr {$target * 1000}] $round [expr {$listed_limit * 1000}]]
  }
  puts [format "pin slew: %d clock pins over %.0f ps, each up to %.0f ps behind the largest of its family" [llength $over] [expr {$target * 1000}] \
    [expr {$listed_limit * 1000}]]
}

# An SRAM input over the target fails the stage while its driver has a larger drive, and in any case over the SRAM
# view's limit. Below that limit a pin whose driver is the largest of its family is only listed, because the target
# is the flow's margin for the update and run r13 ended with six such pins at 0.154 ns or less after sign-off.
if {$pins eq "sram" && [llength $over] > 0} {
  set failing {}
  foreach pin $over {
    set cell [driver_cell $pin]
    set master [expr {$cell eq "" ? "no single driver" : [get_property $cell ref_name]}]
    set line [format "pin slew: %.1f ps at %s, driven by %s" [expr {[pin_slew $pin] * 1000}] [get_full_name $pin] $master]
    if {$cell eq "" || [next_drive $master] ne "" || [pin_slew $pin] > 0.2} {
      puts "$line FAIL"
      lappend failing $pin
    } else {
      puts "$line, the largest of its family"
    }
  }
  if {[llength $failing] > 0} {
    error [format "pin slew: %d SRAM inputs over %.0f ps after round %d with a larger drive left, or over 200 ps" \
      [llength $failing] [expr {$target * 1000}] $round]
  }
}
