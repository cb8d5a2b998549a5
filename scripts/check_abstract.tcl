source flow/tds_sync/setup.tcl

set view_build $::env(VIEW_BUILD)
set lef $view_build/views/$design.lef
if {[info exists ::env(ABSTRACT)]} {
  set lef $::env(ABSTRACT)
}
read_db $view_build/6_final.odb
set block [ord::get_db_block]

# abstract read into a database of its own
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
odb::read_lef $lef_db $lef
set macro [$lef_db findMaster $design]
if {$macro eq "NULL"} {
  error "$lef holds no macro $design"
}
set die [$block getDieArea]
if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
  error "$lef gives $design a size of [$macro getWidth] x [$macro getHeight], the die is [$die dx] x [$die dy]"
}

# every port a pin, on the layers of its own shapes
set bterms [$block getBTerms]
set mterms [$macro getMTerms]
if {[llength $mterms] != [llength $bterms]} {
  error "$lef has [llength $mterms] pins for [llength $bterms] ports"
}
foreach bterm $bterms {
  set name [$bterm getName]
  set mterm [$macro findMTerm $name]
  if {$mterm eq "NULL"} {
    error "port $name has no pin in $lef"
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    error "pin $name is [$mterm getSigType] [$mterm getIoType] in $lef,\
      [$bterm getSigType] [$bterm getIoType] as a port"
  }
  set port_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_layers [[$box getTechLayer] getName]
    }
  }
  set pin_layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend pin_layers [[$shape getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne [lsort -unique $port_layers]} {
    error "pin $name lies on [lsort -unique $pin_layers] in $lef and on [lsort -unique $port_layers] in the layout"
  }
}

# every routing layer closed over the whole block
set covered {}
foreach obstruction [$macro getObstructions] {
  if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0
      && [$obstruction xMax] >= [$die dx] && [$obstruction yMax] >= [$die dy]} {
    lappend covered [[$obstruction getTechLayer] getName]
  }
}
foreach layer [[$lef_db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
    error "$lef leaves [$layer getName] open over the block"
  }
}
puts "abstract: [llength $mterms] pins, obstructions on [lsort $covered]"
