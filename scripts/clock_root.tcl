# clock domain of a flop: its clock net traced back through gates, buffers and inverters to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[string match *sdlclkp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set through [$cell findITerm $input]
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}
