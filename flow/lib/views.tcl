source flow/tds_sync/setup.tcl
set_thread_count $threads

# The SRAM view limits address and mask slew to 0.04 ns, the end of its tables, which stops repair_design. The timer
# takes no slew limit on a pin in the SDC, so the run-time copy holds every SRAM pin to 0.2 ns instead, and make
# sram-slack checks the layout against it.
set sram_slew_limit 0.2
file mkdir $build_dir/kit
set channel [open $sram_lib]
set text [read $channel]
close $channel
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
set clocks [regsub -all {(clock\s*:\s*true\s*;\s*direction\s*:\s*)input} $text {\1clock_input} text]
set inputs [regsub -all {(direction\s*:\s*input\s*;)} $text "\\1 max_transition : $sram_slew_limit ;" text]
regsub -all {clock_input} $text input text
if {$clocks != 2 || $inputs != 7} {
  error "$sram_lib has $clocks clock and $inputs other inputs, not 2 and 7"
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
