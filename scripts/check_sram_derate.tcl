source flow/lib/views.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tds_sync_func.sdc"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/sram_derate.txt"}]
set path_report [file rootname $report]_paths.txt
set sram_count 8
set factor 0.10
# the paths are reported to 0.01 ps, so every comparison allows twice that for rounding
set tolerance 0.00002
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

source scripts/final_db.tcl
read_final_db $database $sdc
set corners [get_scenes]

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != $sram_count} {
  fail "found [llength $srams] of $sram_count SRAMs"
}
set sram_cells [get_lib_cells -quiet */$sram_master]
if {[llength $sram_cells] == 0} {
  error "no Liberty cell $sram_master"
}

# The first path from report_checks -format full: the data path pins as {pin transition increment}, up to the data
# arrival time, and the library check line. A report that lacks any of them counts as a failure.
file mkdir [file dirname $report]
set paths [open $path_report w]

proc report_path {title corner arguments} {
  sta::redirect_string_begin
  report_checks -format full -digits 5 -corner $corner {*}$arguments
  set text [sta::redirect_string_end]
  puts $::paths "$title\n$text"
  if {[regexp {No paths found} $text]} {
    return ""
  }
  if {![regexp -line "^Corner: $corner\$" $text]} {
    return ""
  }
  set pins {}
  set check ""
  set arrived 0
  foreach line [split $text \n] {
    if {[regexp {slack \((MET|VIOLATED)\)$} $line]} break
    if {!$arrived && [regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+ ([v^]) (\S+) \(\S+\)$} $line -> increment mark pin]} {
      lappend pins [list $pin $mark $increment]
    } elseif {[regexp {^\s*-?\d+\.\d+\s+data arrival time$} $line]} {
      set arrived 1
    } elseif {$arrived && [regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library (?:setup|hold) time$} $line -> value]} {
      set check $value
    }
  }
  if {!$arrived || [llength $pins] < 2} {
    return ""
  }
  return [list $pins $check]
}

proc owner_and_port {pin} {
  set cut [string last / $pin]
  return [list [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end]]
}

# the clk0 to dout0 increment on the path, or the library check at the SRAM data input that ends it
proc measure {inst item corner arguments} {
  set title "$corner $inst $item"
  set path [report_path $title $corner $arguments]
  if {$path eq ""} {
    fail "$title: no path, or a report that could not be read"
    return ""
  }
  lassign $path pins check
  if {$item in {late early}} {
    for {set index 1} {$index < [llength $pins]} {incr index} {
      lassign [lindex $pins $index] pin mark increment
      lassign [owner_and_port $pin] owner port
      if {$owner eq $inst && [regexp {^dout0\[\d+\]$} $port]} {
        if {[lindex $pins $index-1 0] ne "$inst/clk0"} {
          fail "$title: $pin is not driven from $inst/clk0 on the path"
          return ""
        }
        return [list $pin $mark $increment]
      }
    }
    fail "$title: no dout0 pin of the SRAM on the path"
    return ""
  }
  lassign [lindex $pins end] pin mark
  lassign [owner_and_port $pin] owner port
  if {$owner ne $inst || ![regexp {^(din0|addr0|wmask0)\[\d+\]$|^(csb0|web0)$} $port]} {
    fail "$title: the path ends at $pin, not at an SRAM data input"
    return ""
  }
  if {$check eq ""} {
    fail "$title: no library $item time line"
    return ""
  }
  return [list $pin $mark $check]
}

# with the SDC's derates
set items {late {max through} early {min through} setup {max to} hold {min to}}
set derated {}
foreach corner $corners {
  foreach inst $srams {
    set outputs [get_pins $inst/dout0*]
    set inputs [get_pins [list $inst/din0* $inst/addr0* $inst/wmask0* $inst/csb0 $inst/web0]]
    dict for {item how} $items {
      lassign $how delay kind
      set pins [expr {$kind eq "through" ? $outputs : $inputs}]
      set found [measure $inst $item $corner [list -path_delay $delay -$kind $pins]]
      if {$found ne ""} {
        dict set derated [list $corner $inst $item] $found
      }
    }
  }
}

# The SRAM cells get unit factors here, after the measurement, so the same pins and edges are timed again without
# their derate. Only the lib cells are reset, so the design-wide derates stay in both measurements.
foreach side {-early -late} {
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $side $type 1.0 $sram_cells
  }
}
set underated {}
dict for {key found} $derated {
  lassign $key corner inst item
  lassign $found pin mark
  lassign [dict get $items $item] delay kind
  set edge [expr {$mark eq "^" ? "-rise_$kind" : "-fall_$kind"}]
  set again [measure $inst $item $corner [list -path_delay $delay $edge [get_pins $pin]]]
  if {$again eq ""} continue
  if {[lrange $again 0 1] ne [list $pin $mark]} {
    fail "$corner $inst $item: timed at [lrange $again 0 1] without the derate, at $pin $mark with it"
    continue
  }
  dict set underated $key $again
}
close $paths

# Late arcs must grow and early arcs shrink by the factor. The checks move the required time: a setup earlier and a
# hold later, each by the factor of the library value, which holds for a hold time of either sign.
set lines {}
set compared 0
foreach corner $corners {
  foreach inst $srams {
    foreach item {late early setup hold} {
      set key [list $corner $inst $item]
      if {![dict exists $derated $key] || ![dict exists $underated $key]} {
        lappend lines [format "%-13s %-34s %-6s %-12s %10s %10s %10s %10s  %s" $corner $inst $item - - - - - "NOT TIMED"]
        continue
      }
      lassign [dict get $derated $key] pin mark with
      set without [lindex [dict get $underated $key] 2]
      set change [expr {$with - $without}]
      switch $item {
        late {set needed [expr {$factor * $without}]}
        early {set needed [expr {-$factor * $without}]}
        setup {set needed [expr {-$factor * abs($without)}]}
        hold {set needed [expr {$factor * abs($without)}]}
      }
      if {$item in {late hold}} {
        set ok [expr {$change >= $needed - $tolerance}]
      } else {
        set ok [expr {$change <= $needed + $tolerance}]
      }
      incr compared
      set pin_name "[lindex [owner_and_port $pin] 1] $mark"
      lappend lines [format "%-13s %-34s %-6s %-12s %10.5f %10.5f %10.5f %10.5f  %s" $corner $inst $item $pin_name $with $without $change $needed [expr {$ok ? "ok" : "MISS"}]]
      if {!$ok} {
        fail [format "%s %s %s: %.5f ns derated against %.5f ns without, a change of %.5f ns where %.5f ns is needed" $corner $inst $item $with $without $change $needed]
      }
    }
  }
}
set expected [expr {[llength $corners] * $sram_count * 4}]
if {$compared != $expected} {
  fail "compared $compared of $expected SRAM arcs and checks"
}

set channel [open $report w]
puts $channel "SRAM derates in $sdc on $database, in ns: late and early clk0 to dout0 increments, library setup and hold lines"
puts $channel [format "%-13s %-34s %-6s %-12s %10s %10s %10s %10s  %s" corner sram item pin derated without change needed result]
foreach line $lines {
  puts $channel $line
}
if {[llength $failures]} {
  puts $channel "check_sram_derate: [llength $failures] failures, first: [lindex $failures 0]"
} else {
  puts $channel "check_sram_derate: $compared arcs and checks at [llength $corners] corners carry a derate of [expr {round($factor * 100)}]% or more"
}
close $channel
puts [exec cat $report]
if {[llength $failures]} {
  exit 1
}
