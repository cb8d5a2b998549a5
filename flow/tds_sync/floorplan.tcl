set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# outline from the scan netlist at 46% and 1.4:1
set utilization 0.46
set aspect 1.4
set row_height 2.72
set site_width 0.46
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_height [snap [expr {sqrt($area / $utilization / $aspect)}] $row_height]
set core_width [snap [expr {$core_height * $aspect}] $site_width]
set margin_y [expr {3 * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [snap [expr {($die_height * $aspect - $core_width) / 2}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
puts [format "floorplan: instance area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.2f%%" \
  $area $core_width $core_height $die_width $die_height [expr {100 * $area / ($core_width * $core_height)}]]

# SRAMs by master and name
set sram_role {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {u_sram_(sample|est|prof)(\d)} [$inst getName] -> kind index]} {
    error "SRAM [$inst getName] has no known role"
  }
  dict set sram_role $kind$index $inst
}
if {[dict size $sram_role] != 8} {
  error "found [dict size $sram_role] of the 8 SRAMs: [dict keys $sram_role]"
}

# columns, bottom to top: pair 2 (sample, estimate), 20 um gap, pair 1 (estimate, profile), then the bus channel
set column {
  west {sample0 R180 est0 MY est1 R180 prof0 MY}
  east {sample1 MX est2 R0 est3 MX prof1 R0}
}
set edge_space 15.0
set channel_tiles 16
set pair_gap 20.0
set bus_channel_min 130.0
set master [[dict get $sram_role sample0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The global router takes every track of a routing tile that a macro touches, and gives one back for each macro pin
# in it. Each SRAM edge that carries pins or faces the centre therefore lies 0.3 um inside a tile boundary, so that
# the tile beyond it is whole, and no row is left in a tile that a macro touches.
set tile 6.9
set inset 0.3
proc tile_floor {value} {
  return [expr {floor($value / $::tile + 1e-6) * $::tile}]
}
proc tile_ceil {value} {
  return [expr {ceil($value / $::tile - 1e-6) * $::tile}]
}
set column_x(west) [expr {[tile_ceil [expr {$core_x0 + $edge_space + $macro_width + $inset}]] - $inset - $macro_width}]
set column_x(east) [expr {[tile_floor [expr {$core_x1 - $edge_space - $macro_width - $inset}]] + $inset}]

# sample and est1/est3 carry their pins on the top edge, est0/est2 and the profile SRAMs on the bottom edge
set channel_height [expr {$channel_tiles * $tile}]
set top0 [expr {[tile_ceil [expr {$core_y0 + $edge_space + $macro_height + $inset}]] - $inset}]
set bottom1 [expr {[tile_ceil $top0] + $channel_height + $inset}]
set top2 [expr {[tile_ceil [expr {$bottom1 + $macro_height + $pair_gap + $macro_height + $inset}]] - $inset}]
set bottom3 [expr {[tile_ceil $top2] + $channel_height + $inset}]
set macro_y [list [expr {$top0 - $macro_height}] $bottom1 [expr {$top2 - $macro_height}] $bottom3]
set column_top [expr {$bottom3 + $macro_height}]
set bus_y0 [tile_ceil $column_top]
set bus_y1 $core_y1
if {$bus_y1 - $bus_y0 < $bus_channel_min} {
  error [format "the macro columns leave a bus channel of %.1f um, under %.1f um" [expr {$bus_y1 - $bus_y0}] $bus_channel_min]
}

foreach side {west east} {
  set level 0
  foreach {role orient} [dict get $column $side] {
    set inst [dict get $sram_role $role]
    $inst setOrient $orient
    $inst setLocation [um $column_x($side)] [um [lindex $macro_y $level]]
    $inst setPlacementStatus FIRM
    incr level
  }
}
puts [format "floorplan: SRAM columns at x %.2f and %.2f um, bottoms at y %s um, bus channel %.1f um" \
  $column_x(west) $column_x(east) [lmap y $macro_y {format %.2f $y}] [expr {$bus_y1 - $bus_y0}]]

# rows: none in the outer strips, under or beside the columns, in the gap between pairs or in a tile that an SRAM touches
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $y0] || [$box yMin] >= [um $y1] || [$box xMax] <= [um $x0] || [$box xMin] >= [um $x1]} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set left [expr {max(0, ([um $x0] - [$box xMin]) / $pitch)}]
    set right_start [expr {[$box xMin] + int(ceil(double([um $x1] - [$box xMin]) / $pitch)) * $pitch}]
    set right [expr {max(0, ([$box xMax] - $right_start) / $pitch)}]
    set x_start [$box xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_a $site $x_start $y $orient HORIZONTAL $left $pitch
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_b $site $right_start $y $orient HORIZONTAL $right $pitch
    }
  }
}

set channel_y(0) [list [tile_ceil $top0] [tile_floor $bottom1]]
set channel_y(1) [list [tile_ceil $top2] [tile_floor $bottom3]]
foreach side {west east} {
  set x0 [expr {$side eq "west" ? $core_x0 : [tile_floor $column_x(east)]}]
  set x1 [expr {$side eq "west" ? [tile_ceil [expr {$column_x(west) + $macro_width}]] : $core_x1}]
  cut_rows_in $x0 $core_y0 $x1 [lindex $channel_y(0) 0]
  cut_rows_in $x0 [lindex $channel_y(0) 1] $x1 [lindex $channel_y(1) 0]
  cut_rows_in $x0 [lindex $channel_y(1) 1] $x1 $bus_y0
  set column_span($side) [list $x0 $x1]

  # tapcell cuts the first channel row over each macro within its 2 um halo, and the piece left in the outer strip
  # is too short for a tap, so the outer strips keep no row at all
  set outer0 [expr {$side eq "west" ? $core_x0 : $column_x(east) + $macro_width}]
  set outer1 [expr {$side eq "west" ? $column_x(west) : $core_x1}]
  cut_rows_in $outer0 $core_y0 $outer1 $bus_y0
}

tapcell -distance 14 -tapcell_master $tap_cell

# interface registers are parked on free sites next to their pins and fixed there
set occupied {}
proc occupy {box} {
  dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    occupy [$inst getBBox]
  }
}

proc park {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - [um $y])}]
    if {$row_distance > [um 12.0]} continue
    set pitch [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(([um $x] - [$box xMin] - $width / 2.0) / $pitch) * $pitch}]
    set taken [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
    for {set step 0} {$step < 400} {incr step} {
      set found ""
      foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set free 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$step * $pitch + $row_distance}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $found [$box yMin] [$row getOrient]]
          set best_cost $cost
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] near $x $y"
  }
  lassign $best location_x location_y orient
  $inst setOrient $orient
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
  occupy [$inst getBBox]
}

proc is_flop {inst} {
  return [regexp {__s?df} [[$inst getMaster] getName]]
}

# SRAM data pins face the shared channel: each capture register on dout0, and each launch register that serves
# one SRAM pin alone, is parked in the channel row next to that pin
set parked 0
dict for {role inst} $sram_role {
  set sram_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
    if {$pin ni {dout0 din0 wmask0 addr0}} continue
    set cells {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      set cell_pin [[$other getMTerm] getName]
      if {$pin ne "dout0"} {
        if {[is_flop $cell] && $cell_pin eq "Q" && [llength [$net getITerms]] == 2} {
          lappend cells $cell
        }
      } else {
        # the gates between dout0 and its capture register go with it
        set front [list $cell]
        set cone {}
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
          set next {}
          foreach gate $front {
            if {$gate in $cone} continue
            lappend cone $gate
            if {[is_flop $gate]} continue
            foreach output [$gate getITerms] {
              if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
              foreach load [[$output getNet] getITerms] {
                lappend next [$load getInst]
              }
            }
          }
          set front $next
        }
        if {[llength $cone] <= 6 && [llength [lsearch -all -inline -regexp [lmap gate $cone {[$gate getMaster] getName}] {__s?df}]] == 1} {
          lappend cells {*}$cone
        }
      }
    }
    if {[llength $cells] == 0} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    if {abs($pin_y - [$sram_box yMin] / double($dbu)) < 2.0} {
      set row_y [expr {[tile_floor [expr {[$sram_box yMin] / double($dbu)}]] - 4.0}]
    } elseif {abs($pin_y - [$sram_box yMax] / double($dbu)) < 2.0} {
      set row_y [expr {[tile_ceil [expr {[$sram_box yMax] / double($dbu)}]] + 4.0}]
    } else {
      continue
    }
    foreach cell $cells {
      if {[$cell getPlacementStatus] ne "FIRM"} {
        park $cell $pin_x $row_y
        incr parked
      }
    }
  }
}
puts "floorplan: $parked SRAM interface registers parked in the channels"

# symbol bus: stage 1 at the inner end of the west bus channel, stage 2 at the inner end of the east one, each beside its pin's row
proc port_flops {pattern direction} {
  set block [ord::get_db_block]
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $cell] && (($direction eq "in" && $pin eq "D") || ($direction eq "out" && $pin eq "Q"))} {
        lappend flops [list [$bterm getName] $cell]
      }
    }
  }
  return $flops
}
set stage_one [port_flops sym_in_* in]
set stage_two [port_flops sym_out_* out]
if {[llength $stage_one] != 129 || [llength $stage_two] != 129} {
  error "symbol bus: found [llength $stage_one] stage 1 and [llength $stage_two] stage 2 registers, not 129 each"
}
set west_inner [expr {$column_x(west) + $macro_width}]

# pins
proc pin_row {pins layer edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach pin $pins {
    switch $edge {
      south {set location [list $position 0]}
      north {set location [list $position [expr {[$die yMax] / $::dbu}]]}
      west {set location [list 0 $position]}
      east {set location [list [expr {[$die xMax] / $::dbu}] $position]}
    }
    set size [expr {$edge in {south north} ? {0.28 1.0} : {1.0 0.3}}]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

# the symbol bus pins sit one met3 track apart, inside the bus channel's y-range
set met3_pitch 0.68
set sym_pins [concat [bus sym_in_data 127] sym_in_valid]
set band [expr {[llength $sym_pins] * $met3_pitch}]
set band_start [expr {floor((($bus_y0 + $bus_y1 - $band) / 2 - 0.34) / $met3_pitch) * $met3_pitch + 0.34}]
pin_row $sym_pins $pin_layer_horizontal west $band_start $met3_pitch
pin_row [concat [bus sym_out_data 127] sym_out_valid] $pin_layer_horizontal east $band_start $met3_pitch

# north and south pins over the centre, ten met2 tracks apart
set met2_pitch 0.46
set pin_step [expr {10 * $met2_pitch}]
set centre_x0 [expr {$west_inner + 40.0}]
set centre_x1 [expr {$column_x(east) - 40.0}]
set centre_mid [expr {($centre_x0 + $centre_x1) / 2}]
proc track {x} {
  return [expr {floor(($x - 0.23) / 0.46) * 0.46 + 0.23}]
}

set front_end [concat rst_fe_n [bus fe_data 31 16] clk_fe [bus fe_data 15] fe_valid]
set detector [concat jd_smp_valid jd_smp_phase [bus jd_smp_data 31] jd_est_valid jd_est_ready jd_est_last [bus jd_est_data 31]]
pin_row $front_end $pin_layer_vertical south [track [expr {$centre_mid - 100.0 - [llength $front_end] * $pin_step}]] $pin_step
pin_row $detector $pin_layer_vertical south [track [expr {$centre_mid + 100.0}]] $pin_step

set packets [concat pkt_in_valid pkt_in_ready pkt_in_last [bus pkt_in_data 31] pkt_out_valid pkt_out_ready pkt_out_last [bus pkt_out_data 31]]
set loops [concat xo_valid [bus xo_word 15] ft_valid [bus ft_word 15]]
set test [concat test_mode scan_en [bus scan_in 15] [bus scan_out 15]]
set west_north [concat $packets]
set east_north [concat rst_core_n $loops $test]
pin_row $west_north $pin_layer_vertical north [track [expr {$centre_mid - 40.0 - [llength $west_north] * $pin_step}]] $pin_step
pin_row clk_core $pin_layer_vertical north [track $centre_mid] $pin_step
pin_row $east_north $pin_layer_vertical north [track [expr {$centre_mid + 40.0}]] $pin_step

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

set stage_inset 30.0
foreach {stage x} [list $stage_one [expr {$west_inner - $stage_inset}] $stage_two [expr {$column_x(east) + $stage_inset}]] {
  foreach entry $stage {
    lassign $entry port cell
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    park $cell $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  }
}
puts "floorplan: symbol bus stages parked at the inner ends of the bus channel"

# soft blockages keep other logic out of the SRAM channels
foreach side {west east} {
  lassign $column_span($side) x0 x1
  foreach pair {0 1} {
    lassign $channel_y($pair) y0 y1
    set blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
  }
}
