source flow/tds_sync/eco_setup.tcl
set start_dir build/tds_sync_eco
set start_db $start_dir/6_final.odb
set patch_file $build_dir/patch/patch.txt
