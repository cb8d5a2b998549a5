source flow/tds_sync/setup.tcl
read_db $build_dir/5_1_global_route.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# global-route congestion over the cells, macros outlined
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 1600 $report_dir/5_1_congestion.png
gui::dump_heatmap Routing $report_dir/5_1_congestion.csv
exit
