package require json
yosys -import

source flow/tds_sync/setup.tcl
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set output $build_dir/1_synth.v
file mkdir $report_dir

# sources
set channel [open $design_json]
set manifest [json::json2dict [read $channel]]
close $channel
set top [dict get $manifest top]
# one unit alone, for the functional ECO's comparison
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
}
set slang_args [list --top $top --best-effort-hierarchy]
if {[dict exists $manifest inc]} {
  foreach folder [dict get $manifest inc] {
    lappend slang_args -I $folder
  }
}
if {[dict exists $manifest defines] && [dict get $manifest defines] ne "null"} {
  dict for {name value} [dict get $manifest defines] {
    lappend slang_args -D $name=$value
  }
}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend slang_args -G LANES=$::env(LANES)
}

set mapping_lib $cell_lib($slow_corner)
read_liberty -lib $mapping_lib
read_liberty -lib $sram_lib
read_slang {*}$slang_args {*}[dict get $manifest files]
hierarchy -check -top $top

# the top's own logic alone, with every unit below it a black box, for the functional ECO's comparison
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  blackbox =* =$top %d
}

# synchronizer flops, by their wrapper modules, before the hierarchy goes
setattr -set tds_sync_synchronizer 1 sync_2ff*/t:*dff* reset_sync*/t:*dff*

# registers whose signal carries keep, such as the broadcast copies, stay apart
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} t:*dff* %i

# synth's own steps, with its coarse stage written out so that memory_share
# merges no register-array words into wide words: whether it widens an array
# depends on the rest of the flat design (u_tf_unit.current_estimate was
# widened in the corrected RTL's synthesis and not in the released one), and a
# widened array's flip-flops take other names. Word by word, each register
# keeps the name array[word][bit] whatever the other units hold. The list is
# that of `help synth`, coarse stage, for the options used here (-flatten, no
# -nofsm, -noalumacc, -noshare, -booth or -lut).
set synth_args [list -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth {*}$synth_args -run begin:coarse
# (yosys proc, since Tcl has a proc of its own)
yosys proc
yosys check
yosys flatten
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys memory -nomap -nowiden
yosys opt_clean
synth {*}$synth_args -run fine:
opt -purge

# flip-flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

set exclude_args {}
foreach pattern [concat $dont_use $synth_exclude] {
  lappend exclude_args -dont_use $pattern
}
dfflibmap -liberty $mapping_lib {*}$exclude_args
opt
setundef -zero

# map for delay at the core period
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $channel "set_load 0.010"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $mapping_lib {*}$exclude_args \
  -constr $constraints -D 12207
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_cell HI -locell {*}$tie_cell LO

tee -q -o $report_dir/synth_check.txt check
check -assert -mapped
tee -q -o $report_dir/synth_cells.txt stat -liberty $mapping_lib -liberty $sram_lib

# cell count, buffers and ties aside as sign-off counts it
foreach {name selection} {
  all t:*
  macros t:sky130_sram_*
  buffers {t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__dlygate* t:sky130_fd_sc_hd__dlymetal*}
  ties t:sky130_fd_sc_hd__conb_*
  flops t:sky130_fd_sc_hd__df*
} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> count($name)
}
set cells [expr {$count(all) - $count(macros)}]
set channel [open $report_dir/synth_stat.txt w]
puts $channel "lanes [expr {[info exists ::env(LANES)] && $::env(LANES) ne "" ? $::env(LANES) : "RTL default"}]"
puts $channel "cells $cells"
puts $channel "logic_cells [expr {$cells - $count(buffers) - $count(ties)}]"
puts $channel "buffers $count(buffers)"
puts $channel "ties $count(ties)"
puts $channel "flops $count(flops)"
puts $channel "macros $count(macros)"
close $channel
tee -q -o $build_dir/1_synth.synchronizers select -list a:tds_sync_synchronizer
write_verilog -noattr -noexpr -nohex -nodec $output
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  write_verilog -blackboxes -noattr [file rootname $output]_blackboxes.v
}
