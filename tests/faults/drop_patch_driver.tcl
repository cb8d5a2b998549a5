# deliberate test bug: the functional ECO's database loses the driver of one net that the patch re-drives a
# register's D pin with, as if that connect line of patch/patch.txt had been left out
set folder build/tds_sync_feco
read_db $folder/6_final.odb
set block [ord::get_db_block]

set channel [open $folder/patch/patch.txt]
set lines [split [read $channel] "\n"]
close $channel

# nets on the D pins of changed registers
set targets {}
foreach line $lines {
  if {[regexp {^drive \S+ D net:(\S+)$} $line -> net]} {
    dict set targets $net 1
  }
}

# the first of them whose driver is still the patch cell that the patch names
set dropped ""
foreach line $lines {
  if {![regexp {^connect (\S+) (\S+) net:(\S+)$} $line -> cell pin net] || ![dict exists $targets $net]} {
    continue
  }
  set inst [$block findInst $cell]
  if {$inst == "NULL"} {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getIoType] != "OUTPUT" || [$iterm getNet] == "NULL"} {
    continue
  }
  if {[[$iterm getNet] getName] != $net} {
    continue
  }
  $iterm disconnect
  set dropped "$cell/$pin on $net"
  break
}
if {$dropped == ""} {
  puts "fault: no driver of a re-driven D net is left in the database"
  exit 1
}
puts "fault: disconnected $dropped"
write_db $folder/6_final.odb
