set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 16
set fe_chain 15
set chain_limit 700
set band_height 20.0

source scripts/clock_root.tcl

# first stages of the synchronizers: listed by synthesis, and fed by no other synchronizer flop
set synchronizers {}
set channel [open $build_dir/1_synth.synchronizers]
foreach line [split [read $channel] \n] {
  if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
    set name [string map {\[ \\[ \] \\]} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "synchronizer flop $name is not in the database"
    }
    dict set synchronizers $name $inst
  }
}
close $channel
set first_stages {}
dict for {name inst} $synchronizers {
  set driver_name ""
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_name [[$iterm getInst] getName]
      }
    }
  }
  if {![dict exists $synchronizers $driver_name]} {
    lappend first_stages $name
  }
}

# scan flops by domain, with the falling-edge ones first in their chain
set domain(clk_core) {}
set domain(clk_fe) {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__sdf} $master]} continue
  set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
  set root [clock_root [$inst findITerm $clock_pin]]
  if {![info exists domain($root)]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  lappend domain($root) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$clock_pin eq "CLK_N"}]]
}

# a chain runs down the west half of its stripe and back up the east half, so both ends lie near the north pins
proc order_stripe {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down {}
  foreach flop [lrange $by_x 0 [expr {$half - 1}]] {
    set row [expr {int([lindex $flop 2] / $band)}]
    lappend down [list $flop [expr {-$row}] [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]]
  }
  set up {}
  foreach flop [lrange $by_x $half end] {
    set row [expr {int([lindex $flop 2] / $band)}]
    lappend up [list $flop $row [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]]
  }
  set ordered {}
  foreach part [list $down $up] {
    foreach entry [lsort -real -index 1 [lsort -real -index 2 $part]] {
      lappend ordered [lindex $entry 0]
    }
  }
  set falling {}
  set rising {}
  foreach flop $ordered {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  return [concat $falling $rising]
}

set core_chains [expr {$chains - 1}]
set core_flops [lsort -real -index 1 $domain(clk_core)]
set count [llength $core_flops]
set chain_flops($fe_chain) [order_stripe $domain(clk_fe) $band_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set chain_flops($chain) [order_stripe [lrange $core_flops $first $last] $band_height]
}

# stitch scan_in[i] through the chain to scan_out[i], in place of the RTL's tie
set report [open $report_dir/scan_chains.txt w]
puts $report "chain clock flops first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $chain_flops($chain)
  set length [llength $flops]
  if {$length == 0 || $length > $chain_limit} {
    error "scan chain $chain has $length flops"
  }
  # the nearest flop that is no synchronizer first stage moves to the end of the chain
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    if {[[lindex $flops $index 0] getName] ni $first_stages} break
  }
  if {$index < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
  set tail [lindex $flops end 0]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] == 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  set clock [expr {$chain == $fe_chain ? "clk_fe" : "clk_core"}]
  puts $report "$chain $clock $length [[lindex $flops 0 0] getName] [$tail getName]"
}
close $report
puts "scan: [llength $domain(clk_core)] clk_core flops on chains 0 to [expr {$core_chains - 1}], [llength $domain(clk_fe)] clk_fe flops on chain $fe_chain"
