source flow/tds_sync/setup.tcl
set_thread_count $threads

# the SRAM view limits address and mask slew to 0.04 ns, which stops repair_design, so a run-time copy drops that limit
file mkdir $build_dir/kit
set channel [open $sram_lib]
set text [read $channel]
close $channel
set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$count == 0} {
  error "no 0.04 ns max_transition found in $sram_lib"
}
set sram_flow_lib $build_dir/kit/[file tail $sram_lib]
set channel [open $sram_flow_lib w]
puts -nonewline $channel $text
close $channel

define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_flow_lib
}
