source flow/tds_sync/setup.tcl
set_thread_count $threads

set view_build $::env(VIEW_BUILD)
set view_dir $view_build/views
file mkdir $view_dir
read_db $view_build/6_final.odb

# abstract
# Metal fill lies on met5 between the supply straps, so met5 is obstructed whole like the signal layers and the
# straps are reached through the supply pins.
set lef $view_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# gate netlist
# The supply ports and every cell's supply pins are kept, so that the netlist matches the abstract's pins and the top
# can check its supply connections by LVS.
write_verilog -include_pwr_gnd \
  -remove_cells {sky130_fd_sc_hd__tap* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} \
  $view_dir/$design.v

# parasitics
# the copies are dated now, since file copy keeps the flow's dates and make would then find them stale
foreach corner [list $slow_corner $fast_corner] {
  file copy -force $view_build/6_final_$corner.spef $view_dir/${design}_$corner.spef
  file mtime $view_dir/${design}_$corner.spef [clock seconds]
}
set spef $view_dir/${design}_$typical_corner.spef
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules($typical_corner)
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted at $typical_corner"
}
