read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]
set out_dir $::env(SELFTEST_DIR)
set prefix sky130_fd_sc_hd__

proc master {name} {
  set found [[ord::get_db] findMaster $::prefix$name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc count_line {name value} {
  puts $::edits "$name $value"
  puts "edit: $name $value"
}

proc write_copy {name} {
  file mkdir $::out_dir/$name
  write_db $::out_dir/$name/6_final.odb
  write_def $::out_dir/$name/6_final.def
}

# sideways, toward the middle of the die
proc shift {inst distance} {
  set die [$::block getDieArea]
  lassign [$inst getLocation] x y
  if {2 * $x > [$die xMin] + [$die xMax]} {
    set distance [expr {-$distance}]
  }
  $inst setLocation [expr {$x + $distance}] $y
}

# a test list of banned cells, each with the replacement that this edit uses
set replacements {
  dlygate4sd3_1 dlymetal6s2s_1
  clkbuf_1 clkbuf_2
  clkinv_1 clkinv_2
  a31oi_1 a31oi_2
  o211ai_1 o211ai_2
}
set channel [open $out_dir/banned_cells.txt w]
foreach {banned replacement} $replacements {
  puts $channel $prefix$banned
}
close $channel
set edits [open $out_dir/edits.txt w]

# standard cells: a master with an output pin that is no macro
set total 0
set by_master {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set outputs 0
  foreach mterm [$cell getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "INPUT"} {
      incr outputs
    }
  }
  if {$outputs > 0 && ![$cell isBlock]} {
    incr total
    dict lappend by_master [string map [list $prefix ""] [$cell getName]] $inst
  }
}
count_line total $total

# the replacement table, in the form that the ECO writes
set channel [open $out_dir/eco_replacements.txt w]
puts $channel [format "%-34s %-34s %6s  %s" "banned cell" replacement count basis]
foreach {banned replacement} $replacements {
  if {![dict exists $by_master $banned]} {
    error "the closed database has no $banned"
  }
  set count [llength [dict get $by_master $banned]]
  puts $channel [format "%-34s %-34s %6s  %s" $prefix$banned $prefix$replacement $count "same function"]
}
close $channel
if {[llength [dict get $by_master o211ai_1]] < 8} {
  error "the closed database has fewer than 8 o211ai_1"
}

# banned cells: three renamed at the same place, the rest swapped in place
set touched [dict create]
set replaced 0
set renamed 0
foreach {banned replacement} $replacements {
  foreach inst [dict get $by_master $banned] {
    incr replaced
    if {$banned eq "a31oi_1" && $renamed < 3} {
      set name [$inst getName]
      set place [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set copy [odb::dbInst_create $block [master $replacement] "selftest_renamed_$renamed"]
      $copy setOrient $orient
      $copy setLocation {*}$place
      $copy setPlacementStatus $status
      foreach {pin net} $pins {
        [$copy findITerm $pin] connect $net
      }
      puts "edit: $name replaced by selftest_renamed_$renamed"
      incr renamed
      continue
    }
    $inst swapMaster [master $replacement]
    dict set touched [$inst getName] 1
  }
}
count_line replaced $replaced
set left_instance [[lindex [dict get $by_master dlygate4sd3_1] 0] getName]

# buffers added before flop data pins (hold) and before gate inputs (repair)
set added 0
foreach {kind sink_master pin count} {hold sdfxtp_1 D 20 split nand2_1 A 15} {
  set done 0
  foreach sink [dict get $by_master $sink_master] {
    if {$done == $count} break
    set iterm [$sink findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffer [odb::dbInst_create $block [master buf_2] "${kind}_selftest_$done"]
    set fresh [odb::dbNet_create $block "net_selftest_${kind}_$done"]
    $iterm disconnect
    $iterm connect $fresh
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $fresh
    $buffer setLocation {*}[$sink getLocation]
    $buffer setPlacementStatus PLACED
    dict set touched [$sink getName] 1
    incr done
    incr added
  }
  count_line ${kind}_added $done
}
global_connect
count_line added $added

# repair buffers removed, their loads moved to their input net
set removed 0
foreach inst [dict get $by_master buf_2] {
  if {$removed == 5} break
  if {![string match wire* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
count_line removed $removed
count_line gone_nets $removed

# gates resized, and two untouched inverters moved by a site
set resized 0
foreach inst [dict get $by_master nand2_1] {
  if {$resized == 40} break
  if {[dict exists $touched [$inst getName]]} continue
  $inst swapMaster [master nand2_2]
  dict set touched [$inst getName] 1
  incr resized
}
count_line resized $resized
set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
set moved 0
foreach inst [dict get $by_master inv_1] {
  if {$moved == 2} break
  shift $inst $site
  incr moved
}
count_line moved $moved

# three replaced cells moved by ten sites, within the bound
foreach inst [lrange [dict get $by_master o211ai_1] 0 2] {
  shift $inst [expr {10 * $site}]
}
count_line moved_new_master 3
count_line beyond_bound 0

# wires of six untouched gate outputs removed
set rewired 0
foreach inst [dict get $by_master nor2_1] {
  if {$rewired == 6} break
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
count_line rewired $rewired

# the buffers' new nets carry no wires, and a net without wires counts as unchanged
count_line new_nets 0

# physical-only cells, which the count leaves out: two antenna diodes added, three filler cells removed
set diodes 0
foreach inst [dict get $by_master nor2_1] {
  if {$diodes == 2} break
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  set diode [odb::dbInst_create $block [master diode_2] "ANTENNA_selftest_$diodes"]
  [$diode findITerm DIODE] connect $net
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  incr diodes
}
set fillers 0
foreach inst [$block getInsts] {
  if {$fillers == 3} break
  if {[[$inst getMaster] getName] eq "${prefix}fill_8"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
global_connect
count_line diodes_added $diodes
count_line fillers_removed $fillers
write_copy good

# one banned cell put back
set inst [$block findInst $left_instance]
$inst swapMaster [master dlygate4sd3_1]
count_line left_instance $left_instance
write_copy banned
$inst swapMaster [master dlymetal6s2s_1]

# one more replaced cell moved just past the bound
set far [lindex [dict get $by_master o211ai_1] 3]
set far_place [$far getLocation]
shift $far [expr {(int(ceil($::env(SELFTEST_MOVE_LIMIT) / 0.46)) + 1) * $site}]
count_line far_instance [$far getName]
write_copy far
$far setLocation {*}$far_place

# four replaced cells at a larger drive than the table's
set upsized [lrange [dict get $by_master o211ai_1] 4 7]
foreach inst $upsized {
  $inst swapMaster [master o211ai_4]
}
count_line upsized [llength $upsized]
count_line upsized_from o211ai_1
count_line upsized_to o211ai_4
write_copy upsized
foreach inst $upsized {
  $inst swapMaster [master o211ai_2]
}

# 7,000 more gates resized, about 9% of the standard cells
set more 0
foreach inst [dict get $by_master nand2_1] {
  if {$more == 7000} break
  if {[dict exists $touched [$inst getName]]} continue
  $inst swapMaster [master nand2_2]
  incr more
}
if {$more < 7000} {
  error "only $more gates could be resized"
}
write_copy many
close $edits
