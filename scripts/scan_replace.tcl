set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__df(xtp|rtp|stp|rtn)_(\d+)$} $master -> kind drive]} {
    set twin [$db findMaster sky130_fd_sc_hd__sdf${kind}_$drive]
    if {$twin eq "NULL"} {
      error "$master of [$inst getName] has no scan twin"
    }
    # the twin has more pins, which swapMaster refuses, so the flop is rebuilt under its own name
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SCE] connect $scan_enable
    incr replaced
  } elseif {[regexp {^sky130_fd_sc_hd__(df|edf|dl[^y]|sdf|sedf)} $master]} {
    error "[$inst getName] is a $master, which the scan step does not handle"
  }
}
puts "scan: $replaced flip-flops replaced by their scan twins"
