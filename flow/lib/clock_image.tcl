# Picture of the clock distribution: each stage's nets in a colour of their own over the cells, signal nets hidden.
# IMAGE_STAGE names the database (default 4_cts); the picture is reports/<stage>_clock.png.
source flow/tds_sync/setup.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_cts"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false

# stages by the name of the net's driver: trunk, the halves' H, branches, taps, and the leaf nets
set groups {
  0 {*_root}
  1 {*_half_*}
  2 {*_branch_*}
  3 {*_tap_*}
}
set counts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set group 4
  foreach {index patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $driver]} {
        set group $index
      }
    }
  }
  gui::highlight_net [$net getName] $group
  dict incr counts $group
}
puts "clock image: nets by group (0 trunk, 1 halves, 2 branches, 3 taps, 4 leaves): $counts"
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 1600 $report_dir/${stage}_clock.png
exit
