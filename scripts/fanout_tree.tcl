# A net with thousands of sinks across the die is given a balanced buffer tree before repair, since repair alone
# strings repeaters along the wire (scan_en was 27 buffers deep). The sinks are split at the median of their longer
# extent until a group has at most 32, each group gets a buffer at its centroid, and the buffers are grouped the same
# way, eight at a time, up to the original driver.
proc split_group {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_group [lrange $sorted $half end] $limit]]
}

proc fanout_tree {port buffer_master} {
  set block [ord::get_db_block]
  set input [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
  set net [[[$input getInst] findITerm X] getNet]
  set net_name $port
  set master [[ord::get_db] findMaster $buffer_master]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
  }
  set limit 32
  set level 0
  set count 0
  while {[llength $items] > $limit} {
    set next {}
    set index 0
    foreach group [split_group $items $limit] {
      set buffer [odb::dbInst_create $block $master ${net_name}_tree_buffer_${level}_$index]
      set branch [odb::dbNet_create $block ${net_name}_tree_${level}_$index]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set items $next
    set limit 8
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts "fanout tree: $net_name, $count buffers in $level levels"
}
