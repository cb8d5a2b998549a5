source flow/tds_sync/setup.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_1_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_place.odb"}]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc tile_floor {value} {
  return [expr {floor($value / $::tile + 1e-6) * $::tile}]
}

proc tile_ceil {value} {
  return [expr {ceil($value / $::tile - 1e-6) * $::tile}]
}

proc load {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# targets
set utilization_target 46.0
set aspect_target 1.4
set edge_space 15.0
set channel_min 100.0
set pair_gap 20.0
set bus_channel_min 130.0
set tile 6.9
set inset_max 0.5
set met3_pitch 0.68
set chain_count 16
set chain_limit 700
set columns {
  west {sample0 R180 est0 MY est1 R180 prof0 MY}
  east {sample1 MX est2 R0 est3 MX prof1 R0}
}
set north_pins {pkt_* xo_* ft_* clk_core rst_core_n test_mode scan_en scan_in* scan_out*}
set south_pins {fe_* clk_fe rst_fe_n jd_*}

# flow settings: signals and clocks on met1 to met4, met5 for power alone (the routed layers are sign-off's)
foreach {name value} [list signal $signal_layers clock $clock_layers] {
  if {![regexp {^met([1-4])-met([1-4])$} $value]} {
    fail "$name layers are $value, outside met1 to met4"
  }
}

# starting utilization and outline, from the floorplan
set db [load $floorplan_db]
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} continue
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set starting [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "starting utilization %.2f%%" $starting]
if {![near $starting $utilization_target 0.5]} {
  fail [format "starting utilization is %.2f%%, not %.1f%%" $starting $utilization_target]
}
set die [$block getDieArea]
set floorplan_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set aspect [expr {[$die dx] / double([$die dy])}]
puts [format "die %.2f x %.2f um, aspect %.4f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
if {![near $aspect $aspect_target 0.005]} {
  fail [format "die aspect is %.4f, not %.1f with the long side east-west" $aspect $aspect_target]
}

# the placed design
set db [load $placed_db]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne $floorplan_die} {
  fail "the placed die differs from the floorplan's"
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {__(fill|decap)} [$master getName]]} continue
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "placed utilization %.2f%% with taps, tree and repair cells" [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]

# macros: role, orientation, column, spacing, edge alignment
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[regexp {u_sram_(sample|est|prof)(\d)} [$inst getName] -> kind index]} {
    dict set srams $kind$index $inst
  } else {
    fail "SRAM [$inst getName] has no known role"
  }
}
if {[dict size $srams] != 8} {
  fail "found [dict size $srams] of 8 SRAMs"
}
set keepouts {}
set channels {}
set bus_y0 $core_y0
foreach side {west east} {
  set previous_top ""
  set level 0
  foreach {role orient} [dict get $columns $side] {
    if {![dict exists $srams $role]} continue
    set inst [dict get $srams $role]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] ne $orient} {
      fail "SRAM $role has orientation [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "SRAM $role is not fixed"
    }
    set outer [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
    if {$outer < $edge_space - 0.01 || $outer > $edge_space + $tile} {
      fail [format "SRAM %s lies %.2f um from the %s core edge, not %.0f to %.1f" $role $outer $side $edge_space [expr {$edge_space + $tile}]]
    }

    # the pin edge and the edge that faces the centre lie just inside a routing tile
    set pins_on_top [expr {$orient in {R180 MX}}]
    set pin_inset [expr {$pins_on_top ? [tile_ceil $y1] - $y1 : $y0 - [tile_floor $y0]}]
    set inner_inset [expr {$side eq "west" ? [tile_ceil $x1] - $x1 : $x0 - [tile_floor $x0]}]
    foreach {edge inset} [list "pin edge" $pin_inset "inner edge" $inner_inset] {
      if {$inset < 0.01 || $inset > $inset_max} {
        fail [format "SRAM %s %s lies %.3f um inside its 6.9 um routing tile, not 0.01 to %.1f um" $role $edge $inset $inset_max]
      }
    }

    if {$previous_top eq ""} {
      set space [expr {$y0 - $core_y0}]
      set needed $edge_space
      set zone [list [expr {$side eq "west" ? $core_x0 : [tile_floor $x0]}] $core_y0 [expr {$side eq "west" ? [tile_ceil $x1] : $core_x1}] [tile_floor $y0]]
      lappend keepouts "strip under $role" $zone
    } elseif {$level == 2} {
      set space [expr {$y0 - $previous_top}]
      set needed $pair_gap
      set zone [list [expr {$side eq "west" ? $core_x0 : [tile_floor $x0]}] $previous_top [expr {$side eq "west" ? [tile_ceil $x1] : $core_x1}] $y0]
      lappend keepouts "gap under $role" $zone
    } else {
      set space [expr {[tile_floor $y0] - [tile_ceil $previous_top]}]
      set needed $channel_min
      lappend channels $role [list $x0 [tile_ceil $previous_top] $x1 [tile_floor $y0]]
    }
    if {$space < $needed - 0.01} {
      fail [format "SRAM %s has %.2f um below it, under %.0f um" $role $space $needed]
    }
    set outer_zone [list [expr {$side eq "west" ? $core_x0 : $x1}] [expr {$level == 0 ? $core_y0 : $previous_top}] [expr {$side eq "west" ? $x0 : $core_x1}] $y1]
    lappend keepouts "outer strip beside $role" $outer_zone
    lappend keepouts "tiles of SRAM $role" [list [tile_floor $x0] [tile_floor $y0] [tile_ceil $x1] [tile_ceil $y1]]
    set previous_top $y1
    set bus_y0 [expr {max($bus_y0, [tile_ceil $y1])}]
    incr level
  }
}
set bus_y1 $core_y1
if {$bus_y1 - $bus_y0 < $bus_channel_min} {
  fail [format "the bus channel is %.1f um, under %.0f um" [expr {$bus_y1 - $bus_y0}] $bus_channel_min]
}

# keep-outs: no row and no cell in the strips, the gaps or the macros; channels hold interface registers, taps and buffers
proc overlaps {box zone} {
  lassign $zone x0 y0 x1 y1
  set dbu $::dbu
  return [expr {[$box xMin] < $x1 * $dbu - 1 && [$box xMax] > $x0 * $dbu + 1 && [$box yMin] < $y1 * $dbu - 1 && [$box yMax] > $y0 * $dbu + 1}]
}
foreach row [$block getRows] {
  foreach {name zone} $keepouts {
    if {[overlaps [$row getBBox] $zone]} {
      fail "row [$row getName] lies in the $name"
    }
  }
}

# the SRAM interface, as the floorplan parks it: cells within four gates of an SRAM pin, counting no buffer or inverter,
# and no high-fanout net such as a clock or a reset
set interface {}
set front {}
dict for {role inst} $srams {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
}
while {[llength $front]} {
  lassign [lindex $front 0] net hops
  set front [lrange $front 1 end]
  if {[llength [$net getITerms]] > 50} continue
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] isBlock]} continue
    set step [expr {[regexp {__(buf|clkbuf|inv|clkinv|dlygate)} [[$cell getMaster] getName]] ? 0 : 1}]
    set reach [expr {$hops + $step}]
    if {[dict exists $interface [$cell getName]] && [dict get $interface [$cell getName]] <= $reach} continue
    dict set interface [$cell getName] $reach
    if {$reach >= 4} continue
    foreach other [$cell getITerms] {
      if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        lappend front [list [$other getNet] $reach]
      }
    }
  }
}

set stray 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach {name zone} $keepouts {
    if {[overlaps $box $zone]} {
      fail "cell [$inst getName] lies in the $name"
      incr stray
    }
  }
  foreach {role zone} $channels {
    if {[overlaps $box $zone] && ![dict exists $interface [$inst getName]] && ![regexp {__(tap|buf|clkbuf|inv|clkinv|dlygate|conb|fill|decap|diode)} [$master getName]]} {
      fail "cell [$inst getName] lies in the channel under SRAM $role"
      incr stray
    }
  }
  if {$stray > 20} {
    error "more than 20 cells out of place"
  }
}

# pins: sides, the bus band and its pitch, layers
proc side_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[$bterm getBlock] getDieArea]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {return [list west $layer [expr {[$box yMin] + [$box yMax]}]]}
  if {[$box xMax] >= [$die xMax]} {return [list east $layer [expr {[$box yMin] + [$box yMax]}]]}
  if {[$box yMin] <= [$die yMin]} {return [list south $layer [expr {[$box xMin] + [$box xMax]}]]}
  if {[$box yMax] >= [$die yMax]} {return [list north $layer [expr {[$box xMin] + [$box xMax]}]]}
  return [list inside $layer 0]
}
set bus_positions {west {} east {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  lassign [side_of $bterm] side layer position
  set expected ""
  if {[string match sym_in_* $name]} {set expected west}
  if {[string match sym_out_* $name]} {set expected east}
  foreach pattern $north_pins {
    if {[string match $pattern $name]} {set expected north}
  }
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {set expected south}
  }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, not the $expected"
  }
  if {![regexp {^met[1-4]$} $layer]} {
    fail "port $name is on $layer"
  }
  if {$expected in {west east}} {
    if {$layer ne "met3"} {
      fail "bus port $name is on $layer, not met3"
    }
    set y [expr {$position / 2.0 / $dbu}]
    if {$y < $bus_y0 || $y > $bus_y1} {
      fail [format "bus port %s at y %.2f um lies outside the bus channel (%.1f to %.1f um)" $name $y $bus_y0 $bus_y1]
    }
    dict lappend bus_positions $expected $y
  }
}
dict for {side positions} $bus_positions {
  set sorted [lsort -real $positions]
  if {[llength $sorted] != 129} {
    fail "the $side edge has [llength $sorted] bus pins, not 129"
  }
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index] - [lindex $sorted [expr {$index - 1}]]}]
    if {![near $step $met3_pitch 0.001]} {
      fail [format "bus pins on the %s edge stand %.3f um apart, not one met3 track" $side $step]
      break
    }
  }
}

# scan chains: traced from each scan_in to its scan_out
source scripts/clock_root.tcl

set synchronizers {}
set channel [open $build_dir/1_synth.synchronizers]
foreach line [split [read $channel] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    set name [string map {\[ \\[ \] \\]} $name]
    dict set synchronizers $name 1
  }
}
close $channel
if {[dict size $synchronizers] == 0} {
  fail "synthesis listed no synchronizer flops"
}

# the scan inputs and ports that a net reaches through buffers and inverters
proc scan_successors {net} {
  set flops {}
  set ports {}
  set front [list $net]
  while {[llength $front]} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend flops $cell
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__sdf} $master]} {
    dict set scan_flops [$inst getName] ""
  } elseif {[regexp {__(df|edf|dl[^y]|sedf)} $master]} {
    fail "flop [$inst getName] ($master) has no scan"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    lassign [scan_successors $net] next ends
    if {[llength $next] > 1} {
      fail "scan chain $chain forks after net [$net getName]"
    }
    if {[llength $next] != 1} break
    set next [lindex $next 0]
    set name [$next getName]
    if {[dict get $scan_flops $name] ne ""} {
      fail "flop $name is on scan chains [dict get $scan_flops $name] and $chain"
      break
    }
    dict set scan_flops $name $chain
    incr length
    set clock_pin [expr {[$next findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
    lappend clocks [clock_root [$next findITerm $clock_pin]]
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {"scan_out\[$chain\]" ni $ends} {
    fail "scan chain $chain ends at {$ends}, not scan_out\[$chain\]"
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == $chain_count - 1 ? "clk_fe" : "clk_core"}]
  if {$clocks ne [list $expected]} {
    fail "scan chain $chain is clocked from {$clocks}, not $expected alone"
  }
  if {$length == 0 || $length > $chain_limit} {
    fail "scan chain $chain has $length flops"
  }
  if {$last ne "" && [dict exists $synchronizers [$last getName]]} {
    set driver ""
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
    }
    if {![dict exists $synchronizers $driver]} {
      fail "scan chain $chain ends on synchronizer first stage [$last getName]"
    }
  }
  puts "scan chain $chain: $length flops on $clocks"
}
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    fail "scan flop $name is on no chain"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan, pins, layers and scan chains meet their targets"
