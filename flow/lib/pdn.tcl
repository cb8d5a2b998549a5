source flow/lib/views.tcl
source flow/lib/checks.tcl
read_db $build_dir/2_1_floorplan.odb
set_dont_use $dont_use

# supplies, the SRAMs' vccd1 and vssd1 with them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met1 rails and met4 straps over the cells; met5 straps across the whole die, fed at their west and east ends
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the SRAMs' met4 supply pins meet the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supplies

write_db $build_dir/2_2_pdn.odb
