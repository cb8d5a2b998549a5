source flow/tds_sync/setup.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# flip-flops coloured by unit, in data-flow order
set units {
  0 {u_fe* u_sample_fifo* u_interp* u_capture* u_reset_fe*}
  1 {u_corr*}
  2 {u_est_mem* u_jd_reader*}
  3 {u_profile*}
  4 {u_tf_unit*}
  5 {u_cfg*}
  6 {u_sym_pipe*}
}
# and the cells of a functional patch in a colour of their own
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match feco_* $name]} {
    gui::highlight_inst $name 7
    continue
  }
  if {[[$inst getMaster] isBlock] || [string first . $name] < 0} continue
  set unit [lindex [split $name .] 0]
  foreach {group patterns} $units {
    if {[llength [lmap pattern $patterns {if {[string match $pattern $unit]} {set pattern} else continue}]]} {
      gui::highlight_inst $name $group
      break
    }
  }
}

set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 1600 $report_dir/$stage.png
exit
