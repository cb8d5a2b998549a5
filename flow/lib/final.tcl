source flow/lib/views.tcl
source flow/lib/checks.tcl
# the closed flow's last routed stage, unless a kit override names another
if {![info exists final_input]} {
  set final_input $build_dir/5_3_eco_route.odb
}
read_db $final_input
set_dont_use $dont_use

# A cell named like a net stops the netlist readers of sign-off, and such a net is not annotated from a SPEF file
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    error "cell [$inst getName] has the name of a net"
  }
}

# filler cells, then metal fill to the kit's density rules
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
density_fill -rules $platform_dir/fill.json
global_connect
check_supplies

# the router's patches are lost at extraction, so the database and the DEF are written first
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

define_process_corner -ext_model_index 0 X
foreach corner [list $slow_corner $fast_corner] {
  extract_parasitics -ext_model_file $rc_rules($corner)
  file delete $build_dir/6_final_$corner.spef
  write_spef $build_dir/6_final_$corner.spef
  if {![file exists $build_dir/6_final_$corner.spef]} {
    error "no parasitics were extracted at $corner"
  }
}
