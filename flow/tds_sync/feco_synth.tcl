# synthesis of the corrected RTL with the closed flow's settings, in the functional ECO's folder
set build_dir build/tds_sync_feco
set report_dir $build_dir/reports
