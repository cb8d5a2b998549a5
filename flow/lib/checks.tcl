# an SDC query that matches nothing stops the flow
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::sta_$query] eq ""} {
    rename ::$query ::sta_$query
    proc ::$query {args} [string map [list QUERY $query] {
      # called through eval so that OpenSTA's warnings can read the calling line as a list
      set found [eval [list ::sta_QUERY -quiet] $args]
      set patterns [lsearch -all -inline -not -glob $args -*]
      if {[llength $found] == 0 && "-quiet" ni $args && [string trim [join $patterns]] ne ""} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc tied {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set text [sta::redirect_string_end]
  set problems {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} continue
    # the SRAMs' unused port 1 has its clock pin tied, so it needs no clock
    if {[regexp {^(.+)/([^/]+)$} $line -> inst pin] && [tied $inst $pin]} continue
    lappend problems $line
  }
  if {[llength $problems]} {
    puts $text
    error "timing setup is incomplete: [lrange $problems 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}
