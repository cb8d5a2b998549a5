# The tree builder balances the clock gates' branches against the free registers only coarsely, and the small gated
# branches (configuration shadows) arrive up to 1 ns before the mean, outside the window that sign-off allows the
# registers on port paths. Each gated branch whose registers arrive early at ss is delayed by clkbuf_1 cells in front
# of its gate's clock pin, a round at a time, until it is within 0.15 ns of the mean.
proc branch_pins {gate} {
  set front [list [[$gate findITerm GCLK] getNet]]
  set pins {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[string match sky130_fd_sc_hd__clkbuf_* [[$cell getMaster] getName]]} {
        set output [[$cell findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend front $output
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK clk0}} {
        lappend pins [get_pins [$cell getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc branch_mean {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found clk_core $corner]} {
      set sum [expr {$sum + [dict get $found clk_core $corner]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# one clkbuf_1 between a cell's CLK pin and its clock net, beside the cell
proc delay_clock_pin {inst name} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] ${name}_cell]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $clock_pin connect $delayed
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] {if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {set inst} else continue}]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set mean [dict get [lindex [::clock_arrival::measure clk_core] 2] $slow_corner]
  set moved 0
  foreach gate $gates {
    set pins [branch_pins $gate]
    if {[llength $pins] == 0} continue
    set branch [branch_mean $pins $slow_corner]
    if {$branch eq ""} continue
    set early [sta::time_sta_ui [expr {$mean - $branch}]]
    if {$early < 0.15} continue
    set count [expr {max(1, int($early / 0.25))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_clock_pin $gate [$gate getName]_delay_$added
      incr added
    }
    incr moved
  }
  puts [format "clock balance: round %d, mean %.3f ns at %s, %d gated branches delayed" $round [sta::time_sta_ui $mean] $slow_corner $moved]
  if {$moved == 0} break
  estimate_parasitics -placement
}
puts "clock balance: $added delay cells in front of clock gates"

# Registers on port paths that still arrive more than 0.3 ns before the mean get the same delay cells at their own
# clock pin, since sign-off holds them to 0.5 ns around the mean at every corner. They are found by walking the
# logic from each data port to the first flip-flops.
proc is_register {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(sym_|pkt_|jd_|xo_|ft_)} $port]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set front [list [$bterm getNet]]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[[$cell getMaster] isBlock]} continue
      if {$input && [$iterm isInputSignal]} {
        if {[is_register $cell]} {
          dict set port_registers [$cell getName] $cell
        } else {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend front [$output getNet]
            }
          }
        }
      } elseif {!$input && [$iterm isOutputSignal]} {
        if {[is_register $cell]} {
          dict set port_registers [$cell getName] $cell
        } else {
          foreach other [$cell getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend front [$other getNet]
            }
          }
        }
      }
    }
  }
}
set mean [dict get [lindex [::clock_arrival::measure clk_core] 2] $slow_corner]
set delayed_registers 0
dict for {name inst} $port_registers {
  if {[$inst findITerm CLK] eq "NULL"} continue
  set pin [get_pins $name/CLK]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core $slow_corner]} continue
  set early [sta::time_sta_ui [expr {$mean - [dict get $found clk_core $slow_corner]}]]
  if {$early < 0.3} continue
  set count [expr {max(1, int(($early - 0.1) / 0.25))}]
  for {set index 0} {$index < $count} {incr index} {
    delay_clock_pin $inst [$inst getName]_delay_$index
    incr added
  }
  incr delayed_registers
}
estimate_parasitics -placement
puts "clock balance: [dict size $port_registers] registers on port paths, $delayed_registers delayed, $added delay cells in all"

# In scan shift one test clock drives both clock ports, so the front-end tree must arrive with the core tree, or the
# paths between the two domains miss hold in that mode. The clk_fe tree is short, and delay cells between its port
# and its root buffer make up the difference at ss. In the function mode the crossings ignore clock latency.
proc delay_clock_port {port name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2] ${name}_cell]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $delayed
  $buffer setLocation {*}[[$block findInst ${port}_root_buffer] getLocation]
  $buffer setPlacementStatus PLACED
}

proc clock_gap {corner} {
  set core [dict get [lindex [::clock_arrival::measure clk_core] 2] $corner]
  set fe [dict get [lindex [::clock_arrival::measure clk_fe] 2] $corner]
  return [sta::time_sta_ui [expr {$core - $fe}]]
}

set gap [clock_gap $slow_corner]
set port_delays 0
delay_clock_port clk_fe clk_fe_delay_$port_delays
incr port_delays
estimate_parasitics -placement
set step [expr {$gap - [clock_gap $slow_corner]}]
if {$step <= 0.0} {
  error "a delay cell at the clk_fe port gained nothing"
}
set count [expr {int(round($gap / $step)) - 1}]
for {set index 0} {$index < $count} {incr index} {
  delay_clock_port clk_fe clk_fe_delay_$port_delays
  incr port_delays
}
estimate_parasitics -placement
puts [format "clock balance: clk_fe %.3f ns behind clk_core at %s, %d delay cells of %.3f ns at its port, gap now %.3f ns at %s and %.3f ns at %s" \
  $gap $slow_corner $port_delays $step [clock_gap $slow_corner] $slow_corner [clock_gap $fast_corner] $fast_corner]
