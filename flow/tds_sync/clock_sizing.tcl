# Sizing of the clock distribution from the centre (flow/tds_sync/clock_centre.tcl): the cell families and the
# queries that the tree step (clock_distribution::balance, on the placement estimate) and the routed database's
# balance (flow/tds_sync/clock_routed.tcl, on extracted parasitics) share. No cell is added or moved here.
namespace eval clock_distribution {
  variable gate_pattern sky130_fd_sc_hd__sdlclkp_*

  proc db_block {} { return [ord::get_db_block] }
  proc dbu {} { return [[ord::get_db_tech] getDbUnitsPerMicron] }
  proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
      error "clock distribution: no master $name"
    }
    return $found
  }

  proc is_gate {inst} {
    variable gate_pattern
    return [string match $gate_pattern [[$inst getMaster] getName]]
  }
}

# Balancing by drive strength, once the timer has the tree and its estimated wires. Stage by stage from the top,
# each cell's own delay at the slow corner (from its input to its output, on the edges that reach the registers'
# rising clock) is brought towards the stage's median: every cell off it by more than the window gets the next weaker
# or stronger size of its family, and keeps it only where that brought its delay nearer. A new master drops the
# estimate of its nets, so the wires are estimated again before each reading. No cell is added or moved.
namespace eval clock_distribution {
  variable families {
    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  }

  proc resize {inst step} {
    variable families
    set name [[$inst getMaster] getName]
    foreach family $families {
      set index [lsearch -exact $family $name]
      if {$index < 0} continue
      set index [expr {$index + $step}]
      if {$index < 0 || $index >= [llength $family]} {
        return 0
      }
      $inst swapMaster [master [lindex $family $index]]
      return 1
    }
    return 0
  }

  proc arrival {pin edge corner clock} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] $edge]
    return [expr {[dict exists $found $clock $corner] ? [sta::time_sta_ui [dict get $found $clock $corner]] : ""}]
  }

  # a clock cell's delay on the edges that reach the registers' rising clock (output_edge at its output; an inverter's
  # input has the other edge)
  proc stage_delay {inst corner clock output_edge} {
    set name [$inst getName]
    if {[is_gate $inst]} {
      set in CLK
      set out GCLK
    } elseif {[$inst findITerm X] ne "NULL"} {
      set in A
      set out X
    } else {
      set in A
      set out Y
    }
    set input_edge [expr {$out eq "Y" ? ($output_edge eq "rise" ? "fall" : "rise") : $output_edge}]
    set to [arrival $name/$out $output_edge $corner $clock]
    set from [arrival $name/$in $input_edge $corner $clock]
    return [expr {$to eq "" || $from eq "" ? "" : $to - $from}]
  }

  proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
  }

  # stages of `port` as {prefix cells} from the top: the half-quadrant buffers, the branch buffers, the taps, the
  # gate-level cells where there are any, and the leaf cells; the clock gates and their copies on tap nets count with
  # the stage below the taps
  proc stages {port} {
    set block [db_block]
    set by_prefix {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach prefix {half branch tap gate_level leaf} {
        if {[string match ${port}_${prefix}_* $name]} {
          dict lappend by_prefix $prefix $inst
        }
      }
      if {[is_gate $inst]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [string match ${port}_tap_* [$net getName]]} {
          dict lappend by_prefix gates $inst
        }
      }
    }
    # the clock gates hang on the taps, at the gate-level stage where there is one, else at the leaves
    if {[dict exists $by_prefix gates]} {
      dict lappend by_prefix [expr {[dict exists $by_prefix gate_level] ? "gate_level" : "leaf"}] {*}[dict get $by_prefix gates]
    }
    set found {}
    foreach prefix {half branch tap gate_level leaf} {
      if {[dict exists $by_prefix $prefix]} {
        lappend found [list $prefix [dict get $by_prefix $prefix]]
      }
    }
    return $found
  }

  # the register and SRAM clock pins of `port`'s distribution by the cell that drives them: {cell name} {sta pins}
  proc sinks_by_driver {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict lappend found [[$other getInst] getName] $pin
          break
        }
      }
    }
    return $found
  }

  # the mean arrival of the rising clock at the register and SRAM clock pins that a leaf cell drives
  proc sink_arrival {pins corner clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $found $clock $corner]} {
        set sum [expr {$sum + [sta::time_sta_ui [dict get $found $clock $corner]]}]
        incr count
      }
    }
    return [expr {$count ? $sum / $count : ""}]
  }

  proc output_pin {inst} {
    return [$inst getName]/[expr {[is_gate $inst] ? "GCLK" : ([$inst findITerm X] ne "NULL" ? "X" : "Y")}]
  }

  # What the balance reads of a cell. In mode delay, its own delay; in mode arrival, the arrival at its output, and for
  # a cell that drives register or SRAM clock pins, the mean arrival at those pins, so that the leaf stage evens out
  # the whole depth above it as well as its own loads.
  proc cell_value {inst corner clock mode by_driver} {
    if {$mode eq "delay"} {
      return [stage_delay $inst $corner $clock rise]
    }
    if {[dict exists $by_driver [$inst getName]]} {
      return [sink_arrival [dict get $by_driver [$inst getName]] $corner $clock]
    }
    return [arrival [output_pin $inst] rise $corner $clock]
  }

  # A size step is kept only where the slew at the cell's output stays within slew_limit (ns, the slowest corner
  # loaded), so that a light cluster is not slowed by a weak cell's slew. 0.25 ns at ss let the balances take gates
  # down to sdlclkp_1 on clusters that then read 150 to 169 ps at tt once routed (run r22, on structure L), where the
  # clock slew step holds the clock pins to 130 ps; at ss a leaf's slew is about 1.7 times its slew at tt.
  variable slew_limit 0.20

  # Each stage's cells go towards the stage's median, or towards the value that `targets` gives for the stage's
  # prefix: their own delays in mode delay, their arrivals in mode arrival (see cell_value). `only` limits the pass to
  # the stages named. Returns the stages' final medians as {prefix value}.
  proc balance {port corner window rounds {targets {}} {mode delay} {only {}}} {
    variable slew_limit
    set resized 0
    set medians {}
    set by_driver [expr {$mode eq "arrival" ? [sinks_by_driver] : {}}]
    foreach stage [stages $port] {
      lassign $stage prefix cells
      if {[llength $only] && $prefix ni $only} continue
      for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set delays {}
        foreach inst $cells {
          dict set delays [$inst getName] [cell_value $inst $corner $port $mode $by_driver]
        }
        set known [lsearch -all -inline -not -exact [dict values $delays] ""]
        if {[llength $known] == 0} {
          error "clock balance: no delay of $port's $prefix cells at $corner"
        }
        set target [expr {[dict exists $targets $prefix] ? [dict get $targets $prefix] : [median $known]}]
        dict set medians $prefix [median $known]
        # try one size step on every cell off the target, then keep only the steps that brought it nearer
        set tried {}
        foreach inst $cells {
          set delay [dict get $delays [$inst getName]]
          if {$delay eq ""} continue
          set step [expr {$delay < $target - $window ? -1 : ($delay > $target + $window ? 1 : 0)}]
          if {$step != 0 && [resize $inst $step]} {
            lappend tried [list $inst $step $delay]
          }
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set kept 0
        foreach entry $tried {
          lassign $entry inst step delay
          set new [cell_value $inst $corner $port $mode $by_driver]
          set slew [get_property [get_pins [output_pin $inst]] slew_max]
          if {$new eq "" || abs($new - $target) >= abs($delay - $target) || ($step < 0 && $slew > $slew_limit)} {
            resize $inst [expr {-$step}]
          } else {
            incr kept
          }
        }
        puts [format "clock balance: %s %s cells by %s, round %d, target %.3f ns, median %.3f ns at %s (%.3f to %.3f), %d of %d tried, %d kept" \
          $port $prefix $mode $round $target [median $known] $corner [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known] [llength $tried] [llength $cells] $kept]
        incr resized $kept
        if {$kept == 0} break
      }
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach stage [stages $port] {
      lassign $stage prefix cells
      if {[llength $only] && $prefix ni $only} continue
      set known [lsearch -all -inline -not -exact [lmap inst $cells {cell_value $inst $corner $port $mode $by_driver}] ""]
      dict set medians $prefix [median $known]
    }
    puts "clock balance: $port by $mode, $resized cells resized, stage medians at $corner: $medians"
    return $medians
  }
}
