source build/kit_update/kit.tcl
set closed_db $build_dir/6_final.odb
set banned_file build/kit_update/banned_cells.txt
set build_dir $::env(ECO_DIR)
set report_dir $build_dir/reports
set final_input $build_dir/5_route.odb
