source flow/lib/views.tcl
source flow/lib/checks.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $dont_use

# scan twins ahead of sizing the core, so that starting utilization counts them
source scripts/scan_replace.tcl

source flow/tds_sync/floorplan.tcl
check_macros

report_design_area
write_db $build_dir/2_1_floorplan.odb
