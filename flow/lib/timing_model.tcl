source flow/tds_sync/setup.tcl
source flow/lib/checks.tcl
set_thread_count $threads

set view_build $::env(VIEW_BUILD)
set view_dir $view_build/views
set corner $::env(CORNER)

# With several corners loaded, the model takes its clock-to-output from the slowest of them, so each corner gets a
# session of its own.
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
read_liberty -corner $corner $sram_lib
read_db $view_build/6_final.odb
read_spef -corner $corner $view_dir/${design}_$corner.spef

# The model counts a port's driving cell into every arc that starts there, the clock ports' too, so the func view's
# set_driving_cell commands are left out. Its loads stay.
set channel [open $view_dir/${design}_func.sdc]
set text [read $channel]
close $channel
set kept {}
set dropped 0
set command {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr dropped
  } else {
    append kept $command
  }
  set command {}
}
if {$dropped == 0 || ![regexp -line {^\s*set_load\s} $kept]} {
  error "$view_dir/${design}_func.sdc has no set_driving_cell to leave out or no set_load to keep"
}
set channel [file tempfile model_sdc .sdc]
puts -nonewline $channel $kept
close $channel
read_sdc $model_sdc
file delete $model_sdc
check_constrained
puts "model: func constraints without $dropped set_driving_cell commands"

set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# write_timing_model lists the supply ports as signal inputs, so they are rewritten as supply pins
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nominal voltage"
}
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set type primary_power; set level $voltage }
    GROUND { set type primary_ground; set level 0 }
    default continue
  }
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {[regsub $pattern $text $supply text] != 1} {
    error "$model does not list the supply port $name as one plain input"
  }
  append voltages "  voltage_map ($name, $level);\n"
}
if {[regsub -line {^\s*nom_voltage\s*:.*$} $text "&\n$voltages" text] != 1} {
  error "$model has no place for its voltage map"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
