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

# Sinks that the clustering left alone hang on the tree's branch nets, up to several hundred um from their driver,
# and their clock slew broke the 150 ps limit (70 pins in run r10). The sinks of every branch net are grouped within
# 50 um, at most 20 to a group, and each group gets a leaf buffer of its own at its centre, sized by its sinks. A
# clkbuf_4 for 19 bus registers left 169 ps at tt (run r11).
proc is_clock_buffer {inst} {
  return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc group_sinks {sinks reach} {
  set groups {}
  while {[llength $sinks]} {
    lassign [[lindex $sinks 0] getAvgXY] ok x0 y0
    set group {}
    set rest {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if {[llength $group] < 20 && abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set sinks $rest
  }
  return $groups
}

set branch_nets 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branches 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_buffer [$iterm getInst]]} {
      incr branches
    } else {
      lappend sinks $iterm
    }
  }
  if {$branches == 0 || [llength $sinks] == 0} continue
  incr branch_nets
  foreach group [group_sinks $sinks [expr {50 * $dbu}]] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set name [$net getName]_sink_$leaf_buffers
    set size [expr {[llength $group] <= 4 ? 4 : [llength $group] <= 10 ? 8 : 16}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size] ${name}_buffer]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "clock: $leaf_buffers leaf buffers for the sinks of $branch_nets branch nets"

# leaf buffers of a tree: buffers below its root net that drive registers
proc leaf_drivers {root_name} {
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
      if {[is_clock_buffer $cell]} {
        # dummy loads drive nothing
        set output [[$cell findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend front $output
        }
      } elseif {[string match sky130_fd_sc_hd__sdf* [[$cell getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a copy of the nearest leaf buffer, beside it and on the same input, so that the SRAM is
# clocked with the registers around it without loading their leaf with a long wire.
foreach {name root_name} $sram_clock {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach driver [leaf_drivers $root_name] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root_name for SRAM $name"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  [$inst findITerm clk0] connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s clk0 beside leaf buffer %s of %s, %.0f um away" $name [$best getName] $root_name [expr {$best_distance / double($dbu)}]]
}
