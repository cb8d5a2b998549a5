# Clock distribution from the centre of the clock sinks, for release 2.0 (specification, section Clocks, resets and
# scan). The flow uses it with CLOCK_DISTRIBUTION=centre, the default; with CLOCK_DISTRIBUTION=builder, the tree
# builder's tree of release 1.1 stands.
#
# Each clock is built by this script, without the tree builder, in five stages of cells below its port:
#   1. a root buffer at the port pin drives the trunk to the centre of the clock's sinks;
#   2. there, one buffer for each half of a quadrant of the sinks' frame drives the wire to the quadrant's centre and
#      on to the centres of the half's two sub-quadrants (the frame has 4 quadrants of 4 sub-quadrants);
#   3. at each sub-quadrant's centre, branch buffers each drive a compact group of at most branch_fanout taps;
#   4. a tap buffer, at the centre of its group, drives a compact group of at most tap_fanout leaf cells;
#   5. a leaf cell drives a cluster of sinks of one class: free registers get a clock buffer, registers behind a clock
#      gate get a copy of their gate (the gate itself for the first cluster), on the gate's enable and scan test
#      enable, and each SRAM clock pin joins a cluster of the free registers beside the macro.
# Every stage is a buffer, so that both edges of the clock pass the same transitions at every stage: with inverters at
# the root and the centre, the registers' rising edge at ss came 0.14 ns after the falling edge at which an SRAM
# launches its read data on the same leaf net, 0.18 ns of it at the root, whose clkinv_16 input (0.038 pF) the port's
# modelled driver (buf_2) charges slowly and whose trunk carried eight more clkinv_16 inputs (run r21, structure L, at
# detailed route). Gated and free registers are the same five cells below the port, with no delay cell. A leaf cell is
# sized by the estimated load of its cluster, so that light clusters are not early, and once the timer has the tree,
# clock_distribution::balance (flow/tds_sync/clock_sizing.tcl) sizes each stage's cells towards the stage's median
# delay, and then, from the top, towards the stage's median arrival (for the leaf cells, at the pins that they drive).
# The sinks are found from the clock port by query: the cells on the port's net, and behind each clock gate the cells
# on its gated net.
source flow/tds_sync/clock_sizing.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

namespace eval clock_distribution {
  # leaf clusters: registers per leaf cell and their reach (half perimeter, um); a clock gate drives fewer. Clusters
  # of up to 4 and 8 (run r19, structure F) made 2,485 gate copies, whose enable and scan test enable nets left
  # global route with overflow.
  variable gated_size 8
  variable gated_reach 80
  # and an estimated load (cluster_load, pF) that the largest gate, sdlclkp_4, drives within about 115 ps of slew at
  # tt once routed: in structure L, gates on clusters of 8 registers within 74 to 77 um (about 0.047 pF by this
  # estimate) gave 123 to 126 ps, and clusters that the merge had stretched to 104 um gave 155 ps, over the closed
  # level's 142 ps limit at the clock pins (run r22)
  variable gated_load 0.040
  variable free_size 16
  variable free_reach 150
  # With gate_level_stage 1, each leaf cluster of any class gets a clock buffer, and a stage above the leaves holds the
  # clock gates: a copy of the gate (or a clock buffer for free registers) drives up to gate_level_size leaf buffers
  # of its class within gate_level_reach um. That is one stage more and far fewer gate copies (run r19, structure D).
  variable gate_level_stage 0
  variable gate_level_size 3
  variable gate_level_reach 200
  variable leaf_size 16
  variable leaf_reach 150
  # 1: each SRAM clock pin is a sink of the free registers' leaf clusters; 0: it gets a leaf cell of its own
  variable sram_with_registers 1
  # leaf cells per tap, and taps per branch buffer: lighter taps and branches than 16 and 4, whose loads in the dense
  # regions kept them late at their largest size (run r21, structures I and K)
  variable tap_fanout 12
  variable branch_fanout 3
  variable centre_master sky130_fd_sc_hd__clkbuf_16
  variable buffer_master sky130_fd_sc_hd__clkbuf_16


  # the clock pins on a net, as {iterm class} pairs: class "" for a free sink, else the clock gate that drives it
  proc sinks {port} {
    set net [[db_block] findBTerm $port]
    if {$net eq "NULL"} {
      error "clock distribution: no port $port"
    }
    set net [$net getNet]
    set found {}
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "clock distribution: $port reaches [$inst getName] on [[$iterm getMTerm] getName], not CLK"
        }
        incr gates
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
          if {![$gated isInputSignal]} continue
          if {[is_gate [$gated getInst]]} {
            error "clock distribution: clock gate [[$gated getInst] getName] behind [$inst getName]"
          }
          lappend found [list $gated $inst]
        }
      } else {
        lappend found [list $iterm ""]
      }
    }
    return [list $found $gates]
  }

  proc location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }

  # split points ({x y iterm} each) at the median of their longer side until each part has at most `size` points
  # within `reach` um (half perimeter) and, where max_load is given, an estimated load (cluster_load) within it (pF)
  proc bisect {points size reach {max_load ""}} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $width + $height <= $reach * [dbu] &&
        ($max_load eq "" || [cluster_load $points] <= $max_load) || [llength $points] == 1} {
      return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $reach $max_load] \
      [bisect [lrange $sorted $half end] $size $reach $max_load]]
  }

  # Clusters of at most two sinks, which bisection leaves at the edge of a group, join the nearest cluster of their
  # class whose size and reach (half perimeter, um) they keep within `size` and 1.5 times `reach`, and within max_load
  # where it is given: a leaf cell that drives one register is 0.3 ns earlier than the median even at its smallest size
  # (run r21, structure K).
  proc merge_small {clusters size reach {max_load ""}} {
    set limit [expr {1.5 * $reach * [dbu]}]
    set merged 1
    while {$merged} {
      set merged 0
      set order [lsort -integer -index 1 [lmap cluster $clusters {list $cluster [llength $cluster]}]]
      set clusters [lmap entry $order {lindex $entry 0}]
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        set small [lindex $clusters $i]
        if {[llength $small] > 2} break
        lassign [centroid $small] sx sy
        set best -1
        set best_distance ""
        for {set j 0} {$j < [llength $clusters]} {incr j} {
          if {$j == $i} continue
          set other [lindex $clusters $j]
          if {[llength $other] + [llength $small] > $size} continue
          set joined [concat $other $small]
          set xs [lmap point $joined {lindex $point 0}]
          set ys [lmap point $joined {lindex $point 1}]
          if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit} continue
          if {$max_load ne "" && [cluster_load $joined] > $max_load} continue
          lassign [centroid $other] ox oy
          set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $j
            set best_distance $distance
          }
        }
        if {$best >= 0} {
          lset clusters $best [concat [lindex $clusters $best] $small]
          set clusters [lreplace $clusters $i $i]
          set merged 1
          break
        }
      }
    }
    return $clusters
  }

  proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }

  # a point outside every macro (with a 5 um margin) and inside the core, nearest to x y
  proc free_spot {x y} {
    set margin [expr {5 * [dbu]}]
    set core [[db_block] getCoreArea]
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    variable macro_boxes
    if {![info exists macro_boxes]} {
      set macro_boxes [lmap inst [[db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    }
    foreach box $macro_boxes {
      set x0 [expr {[$box xMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      set moves [lsort -integer -index 0 [lmap move $moves {
        lassign $move distance mx my
        if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} continue
        set move
      }]]
      lassign [lindex $moves 0] distance x y
    }
    return [list $x $y]
  }

  proc place {inst x y} {
    lassign [free_spot $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # a cell of `master` driving a new clock net, placed at x y
  # A cell and its output net, which takes the cell's name with the suffix _net unless it is named. A net named like a
  # cell is not annotated from a SPEF file: the timer then left the wires of every stage below the root out of the
  # routed database's extraction and read clk_core 0.7 ns early at ss (run r24).
  proc driver {master name x y {net_name ""}} {
    set inst [odb::dbInst_create [db_block] [master $master] $name]
    set net [odb::dbNet_create [db_block] [expr {$net_name eq "" ? "${name}_net" : $net_name}]]
    $net setSigType CLOCK
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $net
    place $inst $x $y
    return [list $inst $net]
  }

  proc attach {iterm net} {
    $iterm disconnect
    $iterm connect $net
  }

  # the frame around the sinks' centroid: {cx cy half_x half_y}
  proc frame {points} {
    lassign [centroid $points] cx cy
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set half_x [expr {max($cx - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$xs] - $cx) + 1}]
    set half_y [expr {max($cy - [tcl::mathfunc::min {*}$ys], [tcl::mathfunc::max {*}$ys] - $cy) + 1}]
    return [list $cx $cy $half_x $half_y]
  }

  # the sub-quadrant {column row} (0 to 3 each) of a point in the frame
  proc subquadrant {frame x y} {
    lassign $frame cx cy half_x half_y
    set column [expr {max(0, min(3, int(floor(($x - $cx + $half_x) / ($half_x / 2.0)))))}]
    set row [expr {max(0, min(3, int(floor(($y - $cy + $half_y) / ($half_y / 2.0)))))}]
    return [list $column $row]
  }

  # the centre of a sub-quadrant, or of the quadrant {column row} (0 to 1 each) with span 2
  proc region_centre {frame column row span} {
    lassign $frame cx cy half_x half_y
    return [list [expr {round($cx - $half_x + ($column + 0.5) * $half_x * 2.0 / (4 / $span))}] \
      [expr {round($cy - $half_y + ($row + 0.5) * $half_y * 2.0 / (4 / $span))}]]
  }

  # a sink's input capacitance from its Liberty pin (pF), by master and pin
  variable pin_caps {}
  proc pin_cap {iterm} {
    variable pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_caps $key]} {
      set lib_pins [get_lib_pins -quiet */$key]
      if {[llength $lib_pins] == 0} {
        error "clock distribution: no Liberty pin $key"
      }
      dict set pin_caps $key [get_property [lindex $lib_pins 0] capacitance]
    }
    return [dict get $pin_caps $key]
  }

  # estimated load of a cluster (pF): its pins' capacitance and a wire of its half perimeter (um) times the clock wire's
  # capacitance, lengthened for the branches to more than two pins
  proc cluster_load {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([dbu])}]
    set pins 0.0
    foreach point $points {
      set pins [expr {$pins + [pin_cap [lindex $point 2]]}]
    }
    return [expr {$pins + $wire * 0.215e-3 * (1 + 0.15 * max(0, [llength $points] - 2))}]
  }

  # The clock gate's cell for one more group of its registers: the gate itself for the first group, on its own gated
  # net, and a copy on the same enable and scan test enable for each later one. Returns {inst net}.
  proc gate_for_group {gate kept_name copies_name} {
    upvar $kept_name kept $copies_name copies
    if {![dict exists $kept [$gate getName]]} {
      dict set kept [$gate getName] 1
      [$gate findITerm CLK] disconnect
      return [list $gate [[$gate findITerm GCLK] getNet]]
    }
    set block [db_block]
    set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copies]
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_copy_$copies]
    $net setSigType CLOCK
    foreach pin {GATE SCE} {
      [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$inst findITerm GCLK] connect $net
    incr copies
    return [list $inst $net]
  }

  # Builds the distribution of `port` and returns a summary line.
  proc build {port} {
    variable gated_size
    variable gated_reach
    variable gated_load
    variable free_size
    variable free_reach
    variable tap_fanout
    variable branch_fanout
    variable centre_master
    variable buffer_master
    variable gate_level_stage
    variable gate_level_size
    variable gate_level_reach
    variable leaf_size
    variable leaf_reach
    variable sram_with_registers
    set block [db_block]
    lassign [sinks $port] found gate_count
    if {[llength $found] == 0} {
      error "clock distribution: $port has no sinks"
    }
    set points [lmap entry $found {concat [location [lindex $entry 0]] [list $entry]}]
    set frame [frame $points]

    # sinks by class: free or behind one clock gate, with each SRAM a class of its own
    set classes {}
    set class_gate {}
    foreach point $points {
      lassign $point x y entry
      lassign $entry iterm gate
      set inst [$iterm getInst]
      # an SRAM's clock pin joins the free registers' clusters, so that it hangs on a leaf cell with the registers
      # beside the macro and arrives with them (alone on a leaf cell it came 0.3 ns early, run r19, structure E)
      set class [expr {[[$inst getMaster] isBlock] && !$sram_with_registers ? "macro [$inst getName]" : ($gate eq "" ? "free" : "gate [$gate getName]")}]
      dict lappend classes $class [list $x $y $iterm]
      dict set class_gate $class $gate
    }

    set leaves {}
    set leaf_count 0
    set copies 0
    set kept {}
    set gate_level_count 0
    if {$gate_level_stage} {
      # leaf buffers for clusters of one class, sized by the cluster's load
      set buffers {}
      foreach class [lsort [dict keys $classes]] {
        foreach cluster [bisect [dict get $classes $class] $leaf_size $leaf_reach] {
          lassign [centroid $cluster] x y
          set load [cluster_load $cluster]
          lassign [driver sky130_fd_sc_hd__clkbuf_8 ${port}_leaf_$leaf_count $x $y] inst net
          $inst swapMaster [master [expr {$load < 0.012 ? "sky130_fd_sc_hd__clkbuf_2" : ($load < 0.03 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8")}]]
          foreach point $cluster {
            attach [lindex $point 2] $net
          }
          dict lappend buffers $class [list $x $y [$inst findITerm A]]
          incr leaf_count
        }
      }
      # gate-level cells for groups of leaf buffers of one class: the gate itself for its first group, copies of it for
      # the others, and clock buffers for free registers
      foreach class [lsort [dict keys $buffers]] {
        set gate [dict get $class_gate $class]
        foreach group [bisect [dict get $buffers $class] $gate_level_size $gate_level_reach] {
          lassign [centroid $group] x y
          if {$gate ne ""} {
            lassign [gate_for_group $gate kept copies] inst net
            place $inst $x $y
          } else {
            lassign [driver sky130_fd_sc_hd__clkbuf_4 ${port}_gate_level_$gate_level_count $x $y] inst net
          }
          foreach point $group {
            [lindex $point 2] connect $net
          }
          set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
          dict lappend leaves [subquadrant $frame $x $y] [list $x $y $input]
          incr gate_level_count
        }
      }
    }

    # leaf cells: for each cluster of one class, a clock buffer, or a copy of the class's clock gate (the gate itself
    # for its first cluster), sized by the cluster's load
    foreach class [expr {$gate_level_stage ? {} : [lsort [dict keys $classes]]}] {
      set gate [dict get $class_gate $class]
      set size [expr {$gate ne "" ? $gated_size : $free_size}]
      set reach [expr {$gate ne "" ? $gated_reach : $free_reach}]
      set max_load [expr {$gate ne "" ? $gated_load : ""}]
      foreach cluster [merge_small [bisect [dict get $classes $class] $size $reach $max_load] $size $reach $max_load] {
        lassign [centroid $cluster] x y
        set load [cluster_load $cluster]
        if {$gate ne ""} {
          lassign [gate_for_group $gate kept copies] inst net
        } else {
          lassign [driver sky130_fd_sc_hd__clkbuf_8 ${port}_leaf_$leaf_count $x $y] inst net
        }
        place $inst $x $y
        # light clusters get the smaller size, so that every leaf cell has about the same delay
        if {[is_gate $inst]} {
          $inst swapMaster [master [expr {$load < 0.015 ? "sky130_fd_sc_hd__sdlclkp_2" : "sky130_fd_sc_hd__sdlclkp_4"}]]
        } else {
          $inst swapMaster [master [expr {$load < 0.012 ? "sky130_fd_sc_hd__clkbuf_2" : ($load < 0.03 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_8")}]]
        }
        foreach point $cluster {
          set iterm [lindex $point 2]
          if {[$iterm getNet] ne $net} {
            attach $iterm $net
          }
        }
        set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
        dict lappend leaves [subquadrant $frame $x $y] [list $x $y $input]
        incr leaf_count
      }
    }

    # taps: the leaf cells of a sub-quadrant in compact groups of at most tap_fanout, a buffer at each group's centre
    set taps {}
    set tap_count 0
    dict for {subquadrant inputs} $leaves {
      set parts [expr {int(ceil([llength $inputs] / double($tap_fanout)))}]
      foreach group [bisect $inputs [expr {int(ceil([llength $inputs] / double($parts)))}] 1e9] {
        lassign [centroid $group] x y
        lassign [driver $buffer_master ${port}_tap_$tap_count $x $y] inst net
        foreach point $group {
          [lindex $point 2] connect $net
        }
        dict lappend taps $subquadrant [list $x $y [$inst findITerm A]]
        incr tap_count
      }
    }

    # branch buffers at each sub-quadrant's centre, each for a compact group of at most branch_fanout of its taps
    set branches {}
    set branch_count 0
    dict for {subquadrant inputs} $taps {
      lassign [region_centre $frame {*}$subquadrant 1] x y
      set parts [expr {int(ceil([llength $inputs] / double($branch_fanout)))}]
      foreach group [bisect $inputs [expr {int(ceil([llength $inputs] / double($parts)))}] 1e9] {
        lassign [driver $buffer_master ${port}_branch_$branch_count $x $y] inst net
        foreach point $group {
          [lindex $point 2] connect $net
        }
        lassign $subquadrant column row
        # the half of its quadrant: the quadrant and the sub-quadrant's row within it
        dict lappend branches [list [expr {$column / 2}] [expr {$row / 2}] [expr {$row % 2}]] [$inst findITerm A]
        incr branch_count
      }
    }

    # at the centre, one buffer for each half of a quadrant: its wire runs to the quadrant's centre and on to the
    # centres of the half's two sub-quadrants
    lassign $frame cx cy
    set half_inputs {}
    dict for {half inputs} $branches {
      lassign [driver $centre_master ${port}_half_[join $half _] $cx $cy] inst net
      foreach iterm $inputs {
        $iterm connect $net
      }
      lappend half_inputs [$inst findITerm A]
    }

    # the root buffer at the port pin drives the trunk to the centre
    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row_height [expr {round(2.72 * [dbu])}]
    set py [expr {[$pin_box yMin] > [$core yMax] ? [$core yMax] - 2 * $row_height : [$core yMin] + 2 * $row_height}]
    lassign [driver $centre_master ${port}_root $px $py ${port}_trunk] root trunk
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        error "clock distribution: [[$iterm getInst] getName] is still on the $port port net"
      }
    }
    [$root findITerm A] connect $port_net
    foreach iterm $half_inputs {
      $iterm connect $trunk
    }

    lassign $frame cx cy half_x half_y
    set line [format "clock distribution: %s, %d sinks (%d behind %d gates), centre %.1f %.1f um, frame %.1f x %.1f um, %d half-quadrant buffers, %d branch buffers, %d taps, %d gate-level cells, %d leaf cells (%d gate copies)" \
      $port [llength $found] [llength [lsearch -all -not -index 1 $found ""]] $gate_count \
      [expr {$cx / double([dbu])}] [expr {$cy / double([dbu])}] [expr {2.0 * $half_x / [dbu]}] [expr {2.0 * $half_y / [dbu]}] \
      [llength $half_inputs] $branch_count $tap_count $gate_level_count $leaf_count $copies]
    puts $line
    return $line
  }
}

if {[info exists ::env(CLOCK_GATE_LEVEL)] && $::env(CLOCK_GATE_LEVEL) ne ""} {
  set clock_distribution::gate_level_stage $::env(CLOCK_GATE_LEVEL)
}
clock_distribution::build clk_core
clock_distribution::build clk_fe
