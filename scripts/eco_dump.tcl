source flow/tds_sync/setup.tcl
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

puts $out "design\t[$block getName]"
puts $out "liberty\t$cell_lib($typical_corner)"
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach pattern $dont_use {
  puts $out "dont_use\t$pattern"
}

# masters with their signal pins, so that physical-only cells are known by their pins
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set outputs 0
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } else {
        incr outputs
      }
    }
    puts $out "master\t[$master getName]\t[$master getType]\t$outputs\t$inputs"
  }
}

set count 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $out "inst\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y\t[$inst getOrient]"
  incr count
}
puts $out "end\t$count"
close $out
