source flow/tds_sync/setup.tcl
set grid_db [expr {[info exists ::env(GRID_DB)] ? $::env(GRID_DB) : "$build_dir/2_2_pdn.odb"}]

if {![file exists $grid_db]} {
  error "no database at $grid_db"
}
read_db $grid_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# met5 straps that run from the west die edge to the east one, with a feed point at each end
set block_lines {}
set counts {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}]]
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  if {[llength $straps] == 0} {
    error "no met5 strap of $net spans the die"
  }
  lappend counts $net [llength $straps]
  lappend block_lines "sources.$net = \["
  foreach strap $straps {
    lassign $strap y width
    set west [expr {([$die xMin] + $width / 2) / double($dbu)}]
    set east [expr {([$die xMax] - $width / 2) / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend block_lines [format {  ["met5", %.3f, %.3f], ["met5", %.3f, %.3f],} $west $y $east $y]
  }
  lappend block_lines "\]"
}

# The arrays replace the old ones in place, the first keeping its line. The ECO levels keep the grid, so they take the
# same points.
foreach config {signoff/tds_sync.toml signoff/tds_sync_eco.toml} {
  set channel [open $config]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set kept {}
  set start -1
  set skipping 0
  foreach line $lines {
    if {[regexp {^sources\.(VDD|VSS) = \[$} $line]} {
      if {$start < 0} {
        set start [llength $kept]
      }
      set skipping 1
      continue
    }
    if {$skipping} {
      if {$line eq "\]"} {
        set skipping 0
      }
      continue
    }
    lappend kept $line
  }
  if {$start < 0 || $skipping} {
    error "$config has no complete sources.VDD or sources.VSS array under \[power\]"
  }
  set channel [open $config w]
  puts $channel [join [concat [lrange $kept 0 [expr {$start - 1}]] $block_lines [lrange $kept $start end]] \n]
  close $channel
  puts "power sources: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS met5 straps, fed at both die edges, written to $config"
}
