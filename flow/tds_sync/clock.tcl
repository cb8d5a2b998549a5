set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder gives macro clock pins a tree of their own, which clocks them apart from the registers that
# launch and capture their data. The SRAM clock pins are therefore taken off before the tree is built and joined to
# the nearest leaf of their own clock's register tree afterwards.
set sram_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk0]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock on clk0"
  }
  dict set sram_clock [$inst getName] [$net getName]
  $iterm disconnect
}
if {[dict size $sram_clock] != 8} {
  error "found [dict size $sram_clock] SRAM clock pins, not 8"
}

# The port's driver is the neighbouring block's buf_2, which cannot drive the wire to the tree's centre. Each clock
# therefore gets a root buffer at its pin, and the tree is built below that buffer.
proc root_buffer {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set sinks [$net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${port}_root_buffer]
  set tree [odb::dbNet_create $block ${port}_root]
  $tree setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row [expr {round(2.72 * $::dbu)}]
  set y [expr {[$pin_box yMin] > [$core yMax] ? [$core yMax] - 2 * $row : [$core yMin] + $row}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
root_buffer clk_core
root_buffer clk_fe

# One tree below each root buffer, with leaf clusters of up to 20 sinks within 50 um. Clusters of 40 sinks within
# 120 um left 2,244 clock pins over the 150 ps slew limit at tt (run r09), and 20 within 50 um left 70 (run r10).
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -apply_ndr none \
  -repair_clock_nets

# leaves of a tree: nets below its root net, through the tree's buffers, that reach a register
proc tree_leaves {root_name} {
  set block [ord::get_db_block]
  set front [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
        # dummy loads drive nothing
        set output [[$cell findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend front $output
        }
      } elseif {[string match sky130_fd_sc_hd__sdf* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach {name root_name} $sram_clock {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach net [tree_leaves $root_name] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for SRAM $name"
  }
  [$inst findITerm clk0] connect $best
  puts [format "clock: %s clk0 on leaf %s of %s, driver %.0f um away" $name [$best getName] $root_name [expr {$best_distance / double($dbu)}]]
}
